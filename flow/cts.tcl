source [file dirname [info script]]/corners.tcl

read_db $build_dir/4_2_scan.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# the platform's clock wire estimate is 51 ohm/um; the branches run on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc master {name} {
    return [[ord::get_db] findMaster $name]
}
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# macro columns: the x spans of the macros, merged where they overlap
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $columns] && $low <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
    } else {
        lappend columns $span
    }
}

# logic channels: the core between the columns, west to east
set core [$block getCoreArea]
set channels {}
set west [$core xMin]
foreach column $columns {
    lassign $column low high
    if {$low > $west} {
        lappend channels [list $west $low]
    }
    set west $high
}
if {$west < [$core xMax]} {
    lappend channels [list $west [$core xMax]]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# the channel that holds a point, or the nearest one for a point over a column that ends short of the core's
# height (the tree banks) or on a macro's edge (an SRAM clock pin)
proc channel_of {x} {
    global channels
    set best 0
    set best_distance [expr {1 << 40}]
    set index 0
    foreach channel $channels {
        lassign $channel low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# sinks of clk by channel: free registers, clock gates, and the SRAM clock pins, which are taken off now
# and hung on their channel's tree once it is built
set clock_net [$block findNet clk]
set free_sinks [dict create]
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [list $iterm [channel_of [pin_x $iterm]]]
        $iterm disconnect
    } elseif {[string match ICG* $master_name]} {
        lappend gates $inst
    } else {
        dict lappend free_sinks [channel_of [pin_x $iterm]] $iterm
    }
}

# gated registers by gate and channel
set gated_sinks [dict create]
foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend gated_sinks [list $gate [channel_of [pin_x $iterm]]] $iterm
        }
    }
}

# a tap in every channel that has a sink
set used {}
foreach key [concat [dict keys $free_sinks] [lmap entry $macro_pins {lindex $entry 1}]] {
    if {[lsearch -exact $used $key] < 0} {
        lappend used $key
    }
}
dict for {key iterms} $gated_sinks {
    set index [lindex $key 1]
    if {[lsearch -exact $used $index] < 0} {
        lappend used $index
    }
}
set used [lsort -integer $used]

# trunk: a root buffer at the clk pin, which rises to a hub in the middle of the core, and from the hub one arm
# to the west and one to the east along the middle of the core; each arm is one net, since its wire is cheap
# (8 ps for 60 um at the slow corner) where a buffer stage costs 25 ps. The taps hang on the arms, one in the
# middle of every used channel, so no trunk buffer sits on a macro, the registers of a channel share the clock
# path down to their tap, and the channels of one arm share it down to the arm's driver.
proc clock_buffer {master_name name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [master $master_name] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set hub [channel_of $pin_x]
if {[lsearch -exact $used $hub] < 0} {
    lappend used $hub
    set used [lsort -integer $used]
}
set root [clock_buffer BUFx16f_ASAP7_75t_L clock_root $pin_x [expr {[$core yMin] + [ord::microns_to_dbu 0.27]}] $clock_net]
set arms [dict create]
foreach side {west east} {
    dict set arms $side [clock_buffer BUFx24_ASAP7_75t_L clock_trunk_$side $pin_x $middle [[$root findITerm Y] getNet]]
}
set taps [dict create]
foreach index $used {
    lassign [lindex $channels $index] low high
    set x [expr {$index == $hub ? $pin_x : ($low + $high) / 2}]
    set arm [dict get $arms [expr {$index <= $hub ? "west" : "east"}]]
    dict set taps $index [clock_buffer BUFx12f_ASAP7_75t_L clock_tap_$index $x $middle [[$arm findITerm Y] getNet]]
}
puts "clock taps, west to east:"
foreach index $used {
    set tap [dict get $taps $index]
    lassign [$tap getLocation] x y
    set free_count [expr {[dict exists $free_sinks $index] ? [llength [dict get $free_sinks $index]] : 0}]
    puts [format "  tap %d at (%.2f, %.2f) um in the channel from %.2f to %.2f um, on %s, %d free registers" \
              $index [um $x] [um $y] {*}[lmap edge [lindex $channels $index] {um $edge}] \
              [[[$tap findITerm A] getNet] getName] $free_count]
}

# below each tap: one buffer for the channel's free registers, whose tree the builder makes, and the clock
# gates of the channel beside the tap
set branch_nets {}
dict for {index tap} $taps {
    if {![dict exists $free_sinks $index] && [lsearch -exact [lmap entry $macro_pins {lindex $entry 1}] $index] < 0} {
        continue
    }
    set buffer [clock_buffer BUFx8_ASAP7_75t_L clock_free_$index {*}[$tap getLocation] [[$tap findITerm Y] getNet]]
    set net [[$buffer findITerm Y] getNet]
    if {[dict exists $free_sinks $index]} {
        foreach iterm [dict get $free_sinks $index] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lappend branch_nets [$net getName]
}

# every gate is cloned for each further channel that its registers use; a clone keeps the enable and the test
# enable, so every register keeps its enable, and takes the LVT cell of the clock buffers; gated nets get plain
# names, since the tree builder finds its nets by name
set clones 0
set gated_nets 0
foreach gate $gates {
    set indices {}
    foreach key [dict keys $gated_sinks] {
        lassign $key owner index
        if {$owner eq $gate} {
            lappend indices $index
        }
    }
    set indices [lsort -integer $indices]
    if {[llength $indices] == 0} {
        continue
    }
    set counts [lmap index $indices {llength [dict get $gated_sinks [list $gate $index]]}]
    set home [lindex $indices [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
    $gate swapMaster [master ICGx1_ASAP7_75t_L]
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net rename clock_gate_net_$gated_nets
    incr gated_nets
    foreach index $indices {
        set tap [dict get $taps $index]
        if {$index == $home} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [master ICGx1_ASAP7_75t_L] "[$gate getName]_channel_$index"]
            foreach pin {ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block clock_gate_net_$gated_nets]
            incr gated_nets
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach iterm [dict get $gated_sinks [list $gate $index]] {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        [$clone findITerm CLK] disconnect
        [$clone findITerm CLK] connect [[$tap findITerm Y] getNet]
        place_at $clone {*}[$tap getLocation]
        lappend branch_nets [[[$clone findITerm GCLK] getNet] getName]
        puts [format "gate %s in channel %d: %d registers" [$clone getName] $index \
                  [llength [dict get $gated_sinks [list $gate $index]]]]
    }
}
puts "clock gates: [llength $gates], clones added: $clones"
if {[llength [$clock_net getITerms]] != 1} {
    error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the root buffer"
}
detailed_placement

# trees below the taps and for ring_clk, LVT buffers; the trunk and the taps are left as placed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [concat $branch_nets ring_clk] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# a gate drives its tree's root, or a few registers where the builder left none; the drive follows the load
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$loads <= 2 ? 0 : ($loads <= 6 ? 1 : ($loads <= 12 ? 2 : 3))}]
    $inst swapMaster [master [lindex $gate_sizes $size]]
}

# leaf buffers: buffers that drive register clock pins
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# each SRAM gets a leaf buffer of its own in the channel at its clock pin, fed by one buffer beside the tap
# for the SRAMs of that channel; fed from the registers' trees instead, it stretched a leaf net over up to
# 84 um of the bank and made every register on it late
set feeds [dict create]
set index 0
foreach entry $macro_pins {
    lassign $entry pin channel
    set tap [dict get $taps $channel]
    if {![dict exists $feeds $channel]} {
        dict set feeds $channel [clock_buffer BUFx8_ASAP7_75t_L clock_macro_feed_$channel {*}[$tap getLocation] \
                                     [[$tap findITerm Y] getNet]]
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [lindex $channels $channel] low high
    set x [expr {max($low + [ord::microns_to_dbu 0.54], min($high - [ord::microns_to_dbu 1.08], $x))}]
    set buffer [clock_buffer BUFx4_ASAP7_75t_L clock_macro_$index $x $y [[[dict get $feeds $channel] findITerm Y] getNet]]
    $pin connect [[$buffer findITerm Y] getNet]
    puts [format "%s clock in channel %d, leaf buffer at (%.2f, %.2f) um" [[$pin getInst] getName] $channel [um $x] [um $y]]
    incr index
}

# the builder's clusters can span 100 um; a register whose leaf buffer has a sibling more than 20 um nearer moves to it
proc manhattan {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
set leaves [leaf_buffers]
set moved 0
foreach leaf $leaves {
    set siblings {}
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        set sibling [$iterm getInst]
        if {$sibling ne $leaf && [$iterm isInputSignal] && [lsearch -exact $leaves $sibling] >= 0} {
            lappend siblings $sibling
        }
    }
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match SDF* [[$sink getMaster] getName]]} {
            continue
        }
        lassign [$sink getLocation] x y
        set best NULL
        set best_distance [expr {[manhattan $leaf $x $y] - [ord::microns_to_dbu 20]}]
        foreach sibling $siblings {
            set distance [manhattan $sibling $x $y]
            if {$distance < $best_distance} {
                set best $sibling
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr moved
        }
    }
}
puts "registers moved to a nearer leaf buffer: $moved"
global_connect
detailed_placement

# timing with the built tree: the SDC sets propagated clocks and port budgets from the tree's latency
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# the timer's pin for a database pin
proc sta_pin {iterm} {
    global sta_pins
    if {![info exists sta_pins($iterm)]} {
        set sta_pins($iterm) [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    return $sta_pins($iterm)
}

# rising clock arrival at a pin in one scene, in ps
proc arrival {pin scene} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
            set found [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $found
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
proc tree_node {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    return [expr {([string match SDF* [$master getName]] && $pin eq "CLK") || ([$master isBlock] && $pin eq "clk")}]
}

# arrival range of the sinks below a tree node in one scene, into the arrays ranges and children
proc visit {inst scene} {
    global ranges children arrivals
    set output [[clock_output $inst] getNet]
    set low 1e9
    set high -1e9
    set kids {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_sink $iterm]} {
                set value [arrival [sta_pin $iterm] $scene]
                lappend arrivals($scene) $value
                set low [expr {min($low, $value)}]
                set high [expr {max($high, $value)}]
            } elseif {[tree_node $load] && [clock_input $load] eq $iterm} {
                lappend kids $load
                lassign [visit $load $scene] kid_low kid_high
                set low [expr {min($low, $kid_low)}]
                set high [expr {max($high, $kid_high)}]
            }
        }
    }
    set children($inst) $kids
    set ranges($scene,$inst) [list $low $high]
    return [list $low $high]
}

set clock_delays 0
proc delay_clock_pin {pin} {
    global clock_delays
    set inst [$pin getInst]
    set net [$pin getNet]
    $pin disconnect
    set buffer [clock_buffer BUFx2_ASAP7_75t_L clock_delay_$clock_delays {*}[$inst getLocation] $net]
    $pin connect [[$buffer findITerm Y] getNet]
    incr clock_delays
}

# a stronger cell of the same kind, up to BUFx24 and ICGx5
set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc upsize {inst} {
    global sizes
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || [lindex $sizes $index] in {BUFx24_ASAP7_75t_L ICGx5_ASAP7_75t_L}} {
        return 0
    }
    $inst swapMaster [master [lindex $sizes [expr {$index + 1}]]]
    return 1
}

# from the top down: a branch whose sinks all arrive early at both corners gets a delay buffer at its input;
# a branch whose sinks are all late at the fast corner but not early at the slow one, as wire-heavy branches
# (long SRAM feeds, the far taps) come out, gets a stronger driver; any other branch is split into its children
proc adjust {inst window} {
    global ranges children changes targets
    lassign $ranges(slow,$inst) slow_low slow_high
    lassign $ranges(fast,$inst) fast_low fast_high
    if {$slow_low > $slow_high} {
        return
    }
    if {$slow_high < $targets(slow) - $window && $fast_high < $targets(fast) - $window} {
        delay_clock_pin [clock_input $inst]
        incr changes
        return
    }
    if {$fast_low > $targets(fast) + $window && $slow_low > $targets(slow) - $window} {
        if {[upsize $inst]} {
            incr changes
            return
        }
    }
    foreach kid $children($inst) {
        adjust $kid $window
    }
}

# the targets are a high share of the sink arrivals at each corner, set in the first round; a lower one leaves
# the late tail unbalanced
proc balance_clock {port rounds window share} {
    global changes clock_delays arrivals targets ranges children
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        sta::find_timing
        array unset ranges
        array unset children
        set roots {}
        foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
            if {[$iterm isInputSignal] && [tree_node [$iterm getInst]]} {
                lappend roots [$iterm getInst]
            }
        }
        foreach scene {slow fast} {
            set arrivals($scene) {}
            foreach root $roots {
                visit $root $scene
            }
            set arrivals($scene) [lsort -real $arrivals($scene)]
            if {$round == 0} {
                set targets($scene) [lindex $arrivals($scene) [expr {int($share * [llength $arrivals($scene)])}]]
            }
            puts [format "round %d, %s at %s: %d sinks from %.1f to %.1f ps, target %.1f ps" $round $port $scene \
                      [llength $arrivals($scene)] [lindex $arrivals($scene) 0] [lindex $arrivals($scene) end] $targets($scene)]
        }
        set changes 0
        foreach root $roots {
            adjust $root $window
        }
        if {$changes == 0} {
            break
        }
    }
    puts "clock balance of $port: $clock_delays delay buffers in all"
}

balance_clock clk 14 8 0.98
balance_clock ring_clk 6 8 0.98
detailed_placement
write_db $build_dir/5_1_tree.odb
estimate_parasitics -placement
report_stage 5_cts_tree
report_clock_skew -setup -scenes slow > $report_dir/5_cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes slow >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes fast >> $report_dir/5_cts_skew.txt
puts [exec cat $report_dir/5_cts_skew.txt]

# setup only: hold is mended at global route and on the routed extraction, since most buffers that placement
# estimates asked for here were not needed once the wires were known
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# the trunk, from the root to the taps, takes double spacing; a double width would break M4.W.3 to M7.W.3,
# which bar even multiples of the minimum width
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock nets with the trunk rule: $trunks"

# figures after repair
estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -setup -scenes slow > $report_dir/5_cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes slow >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes fast >> $report_dir/5_cts_skew.txt
puts [exec cat $report_dir/5_cts_skew.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/5_cts_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report_dir/5_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/5_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_cts_paths.txt
write_db $build_dir/5_cts.odb
