source [file dirname [info script]]/corners.tcl

read_db $build_dir/4_2_scan.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# the platform's clock wire estimate is 51 ohm/um; the trunks run on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# first driver of a clock net that is not a buffer or inverter: a port name or an instance
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops,
# so their clock pins are taken off now and hung on the register tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend macro_clocks [list $inst [clock_root $net]]
    $pin disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# trees for clk and ring_clk, LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of its branch and fed from the same net;
# placed at the SRAM's pin instead, it stretched that net across the bank and made every leaf on it late
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set drives_flops 0
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set drives_flops 1
                break
            }
        }
        if {$drives_flops} {
            lappend leaves $inst
        }
    }
    return $leaves
}
set leaves [leaf_buffers]
set leaf_roots [dict create]
foreach leaf $leaves {
    dict lappend leaf_roots [clock_root [[$leaf findITerm A] getNet]] $leaf
}
set index 0
foreach entry $macro_clocks {
    lassign $entry inst root
    if {![dict exists $leaf_roots $root]} {
        error "no leaf buffer of the tree from $root for [$inst getName]"
    }
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest NULL
    set best [expr {1 << 40}]
    foreach leaf [dict get $leaf_roots $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from %s, leaf %s %.1f um away" [$inst getName] $root [$nearest getName] [um $best]]
    incr index
}

# the builder's clusters can span 100 um; a flop whose leaf buffer has a sibling more than 20 um nearer moves to it
proc manhattan {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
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
puts "flops moved to a nearer leaf buffer: $moved"
global_connect
detailed_placement

# timing with the built tree: the SDC sets propagated clocks and port budgets from the tree's latency
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# the builder balances gated branches against the free tree only coarsely (385 to 530 ps at the slow corner),
# so from the top down a branch whose sinks all arrive early gets a delay buffer, a gated branch that is all
# late takes its clock one level higher, and a mixed branch is split into its children
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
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

# latency range of the sinks below a tree node, filled into the array ranges
proc visit {inst} {
    global ranges children arrivals
    set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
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
                set pin "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
                set arrival [get_property [get_pins $pin] arrival_max_rise]
                lappend arrivals $arrival
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            } elseif {[tree_node $load] && [clock_input $load] eq $iterm} {
                lappend kids $load
                lassign [visit $load] kid_low kid_high
                set low [expr {min($low, $kid_low)}]
                set high [expr {max($high, $kid_high)}]
            }
        }
    }
    set children($inst) $kids
    set ranges($inst) [list $low $high]
    return [list $low $high]
}

set clock_delays 0
proc delay_clock_pin {pin} {
    global clock_delays
    set block [ord::get_db_block]
    set inst [$pin getInst]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_delay_$clock_delays]
    set delayed [odb::dbNet_create $block clock_delay_net_$clock_delays]
    $delayed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr clock_delays
}

proc adjust {inst target window} {
    global ranges children changes lifted lifted_nodes
    lassign $ranges($inst) low high
    if {$low > $high} {
        return
    }
    set pin [clock_input $inst]
    if {$high < $target - $window} {
        delay_clock_pin $pin
        incr changes
        return
    }
    if {$low > $target + $window && [string match ICG* [[$inst getMaster] getName]] && ![info exists lifted_nodes($inst)]} {
        set parent [net_driver [$pin getNet]]
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
            set lifted_nodes($inst) 1
            $pin disconnect
            $pin connect [[[$parent getInst] findITerm A] getNet]
            incr lifted
            incr changes
            return
        }
    }
    foreach kid $children($inst) {
        adjust $kid $target $window
    }
}

proc balance_clocks {ports rounds window share} {
    global ranges children changes lifted clock_delays arrivals
    set block [ord::get_db_block]
    set lifted 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set changes 0
        foreach port $ports {
            array unset ranges
            array unset children
            set arrivals {}
            set roots {}
            foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
                if {[$iterm isInputSignal] && [tree_node [$iterm getInst]]} {
                    lappend roots [$iterm getInst]
                    visit [$iterm getInst]
                }
            }

            # the target is a high share of the sink arrivals, set in the first round
            set arrivals [lsort -real $arrivals]
            if {$round == 0} {
                set targets($port) [lindex $arrivals [expr {int($share * [llength $arrivals])}]]
            }
            set target $targets($port)
            puts [format "round %d, %s: %d sinks from %.1f to %.1f ps, target %.1f ps" $round $port [llength $arrivals] \
                      [lindex $arrivals 0] [lindex $arrivals end] $target]
            foreach root $roots {
                adjust $root $target $window
            }
        }
        if {$changes == 0} {
            break
        }
    }
    estimate_parasitics -placement
    puts "clock balance: $clock_delays delay buffers, $lifted branches moved up a level"
}

# the target is the 98th percentile: a lower one leaves the late tail unbalanced, and a window under 10 ps
# starts lifting gates back and forth
balance_clocks {clk ring_clk} 10 10 0.98
detailed_placement
write_db $build_dir/5_1_tree.odb
estimate_parasitics -placement
report_stage 5_cts_tree
report_clock_skew -setup -scenes slow > $report_dir/5_cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes slow >> $report_dir/5_cts_skew.txt
report_clock_latency -scenes fast >> $report_dir/5_cts_skew.txt
puts [exec cat $report_dir/5_cts_skew.txt]

# setup first, with SLVT allowed, then hold without it, since SLVT hold buffers would only leak
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25 -verbose
set_dont_use $dont_use
detailed_placement
optimize_mirroring
check_placement -verbose

# double spacing on the trunks; a double width would break M4.W.3 to M7.W.3, which bar even multiples of the
# minimum width
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunks with the non-default rule: $trunks"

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
