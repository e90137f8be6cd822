source [file dirname [info script]]/corners.tcl

read_db $build_dir/5_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# leaf (the driver of the flop's clock pin), branch (the leaf's driver), tap (the first clock gate above, else
# the trunk tap), trunk tap and clock port of a flop
proc tree_place {flop} {
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
        return {}
    }
    set branch [net_driver [[clock_input $leaf] getNet]]
    set tap ""
    set trunk ""
    set node $leaf
    for {set depth 0} {$depth < 40 && $node ne "NULL"} {incr depth} {
        if {$tap eq "" && [string match ICG* [[$node getMaster] getName]]} {
            set tap [$node getName]
        }
        if {[string match clock_tap_* [$node getName]]} {
            set trunk [$node getName]
            if {$tap eq ""} {
                set tap $trunk
            }
        }
        set net [[clock_input $node] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            return [list $leaf $branch [expr {$tap eq "" ? $port : $tap}] [expr {$trunk eq "" ? $port : $trunk}] $port]
        }
        set node [net_driver $net]
    }
    return {}
}

# flops whose D a net reaches directly or through buffers and inverters
proc flop_loads {net depth} {
    set loads {}
    if {$net eq "NULL" || $depth > 3} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "D"} {
            lappend loads $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend loads {*}[flop_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# scan flops and their places on the tree
set flops {}
set places [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set place [tree_place $inst]
    if {[llength $place] != 5 || [lindex $place 4] ni {clk ring_clk}} {
        error "[$inst getName] hangs on no tree of clk or ring_clk"
    }
    dict set places $inst $place
    dict set domain $inst [lindex $place 4]
    lappend flops $inst
}

# synchronisers stay whole and in stage order, so no chain ends on a first stage
set next_stage [dict create]
foreach inst $flops {
    if {![string match *sync* [$inst getName]]} {
        continue
    }
    set loads [lsort -unique [flop_loads [[$inst findITerm QN] getNet] 0]]
    if {[regexp {^(.*stage\\\[)(\d+)(\\\]_reg)$} [$inst getName] -> head stage tail]} {
        set later [$block findInst "$head[expr {$stage + 1}]$tail"]
        if {$later ne "NULL"} {
            set loads [list $later]
        }
    }
    if {[llength $loads] == 1 && [dict get $domain [lindex $loads 0]] eq [dict get $domain $inst]} {
        dict set next_stage $inst [lindex $loads 0]
    }
}
set later_stages [dict values $next_stage]
set grouped [dict create]
set units {}
foreach inst $flops {
    if {[dict exists $grouped $inst] || $inst in $later_stages} {
        continue
    }
    set members [list $inst]
    set current $inst
    while {[string match *sync* [$current getName]] && [dict exists $next_stage $current]} {
        set current [dict get $next_stage $current]
        lappend members $current
    }
    foreach member $members {
        dict set grouped $member 1
    }
    lappend units $members
}
foreach inst $flops {
    if {![dict exists $grouped $inst]} {
        error "[$inst getName] is a later synchroniser stage whose first stage was not found"
    }
}
set synchronisers 0
foreach unit $units {
    if {[llength $unit] > 1} {
        incr synchronisers
    }
}
puts "scan units: [llength $units] ([llength $flops] flops, $synchronisers synchroniser groups kept whole)"

# the stitched chains, traced back from scan_out through buffers: the source of a scan input, flop or port,
# and the pin on the source's net
proc scan_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        if {[llength [$net getBTerms]]} {
            return [list [lindex [$net getBTerms] 0] $iterm]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return [list $driver $iterm]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return {}
        }
        set iterm [$driver findITerm A]
    }
    return {}
}
set chain_count 16
set core_chains 15
set old_chains {}
set chain_starts {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$port_driver eq "NULL" || ![string match BUF* [[$port_driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    lassign [scan_source [$port_driver findITerm A]] source

    # the scan_out path is taken over from its last cell that drives nothing else, so that a buffer which also
    # drives logic stays on the old flop
    set end_pin [$port_driver findITerm A]
    while {1} {
        set net [$end_pin getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2
            || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set end_pin [$driver findITerm A]
    }
    set members {}
    while {[llength $members] <= [llength $flops] && $source ne "" && [string match *dbInst $source]} {
        set members [linsert $members 0 $source]
        lassign [scan_source [$source findITerm SI]] source
    }
    if {$source eq "" || ![string match *dbBTerm $source] || [$source getName] ne "scan_in\[$chain\]"} {
        error "chain $chain is not traced from scan_out\[$chain\] back to scan_in\[$chain\]"
    }
    lappend old_chains $members
    lappend chain_starts [[[lindex $members 0] findITerm SI] getNet]
    lappend chain_ends $end_pin
}

# The source of every logic, flop and macro input other than a scan input or a clock, traced back through
# buffers, before and after the order; a rewired buffer that also drives logic would show here and in no
# other check before the sign-off's equivalence.
proc functional_sources {} {
    global block
    set by_net [dict create]
    set sources [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {SI CLK clk} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set key [$net getName]
            if {![dict exists $by_net $key]} {
                set source none
                for {set depth 0} {$depth < 64} {incr depth} {
                    if {[llength [$net getBTerms]]} {
                        set source "port [[lindex [$net getBTerms] 0] getName]"
                        break
                    }
                    set driver NULL
                    foreach candidate [$net getITerms] {
                        if {[$candidate isOutputSignal]} {
                            set driver $candidate
                        }
                    }
                    if {$driver eq "NULL"} {
                        break
                    }
                    set cell [$driver getInst]
                    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                        set source "[$cell getName]/[[$driver getMTerm] getName]"
                        break
                    }
                    set net [[$cell findITerm A] getNet]
                }
                dict set by_net $key $source
            }
            dict set sources "[$inst getName]/$pin" [dict get $by_net $key]
        }
    }
    return $sources
}
set sources_before [functional_sources]

# the nearest of some positions (a dict of key and x y) to a point
proc nearest {positions x y} {
    set best ""
    set best_distance 1e30
    dict for {key position} $positions {
        lassign $position px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}
proc centre {units} {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
}

# centres of the groups one level below a prefix of trunk tap, tap, branch and leaf
proc group_centres {tree prefix} {
    set groups [dict create]
    set centres [dict create]
    set depth [llength $prefix]
    dict for {key members} $tree {
        if {[lrange $key 0 [expr {$depth - 1}]] eq $prefix} {
            dict lappend groups [lindex $key $depth] {*}$members
        }
    }
    dict for {name members} $groups {
        dict set centres $name [centre $members]
    }
    return $centres
}

# clk units by trunk tap, tap, branch and leaf, each unit at its first stage
set tree [dict create]
foreach unit $units {
    lassign [dict get $places [lindex $unit 0]] leaf branch tap trunk port
    if {$port eq "clk"} {
        dict lappend tree [list $trunk $tap $branch $leaf] $unit
    }
}
set trunk_taps {}
foreach name [lsort -unique [lmap key [dict keys $tree] {lindex $key 0}]] {
    lappend trunk_taps [list [lindex [[$block findInst $name] getLocation] 0] $name]
}
set trunk_taps [lmap entry [lsort -integer -index 0 $trunk_taps] {lindex $entry 1}]

# one order through the tree: trunk taps west to east; within one, the nearest tap, branch, leaf and unit
# next each time, from the core's south-west corner
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
set sequence {}
foreach trunk $trunk_taps {
    set taps [group_centres $tree [list $trunk]]
    while {[dict size $taps]} {
        set tap [nearest $taps $x $y]
        dict unset taps $tap
        set branches [group_centres $tree [list $trunk $tap]]
        while {[dict size $branches]} {
            set branch [nearest $branches $x $y]
            dict unset branches $branch
            set leaves [group_centres $tree [list $trunk $tap $branch]]
            while {[dict size $leaves]} {
                set leaf [nearest $leaves $x $y]
                dict unset leaves $leaf
                set positions [dict create]
                set by_index [dict create]
                set index 0
                foreach unit [dict get $tree [list $trunk $tap $branch $leaf]] {
                    dict set positions $index [[lindex $unit 0] getLocation]
                    dict set by_index $index $unit
                    incr index
                }
                while {[dict size $positions]} {
                    set index [nearest $positions $x $y]
                    dict unset positions $index
                    set unit [dict get $by_index $index]
                    lappend sequence $unit
                    lassign [[lindex $unit end] getLocation] x y
                }
            }
        }
    }
}

# chains 0 to 14: the order cut into 15 lengths within one flop; a synchroniser group that would cross a
# cut gives way to the single flops after it and opens the next chain
set total [llength [concat {*}$sequence]]
set chains {}
set taken 0
set next 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / $core_chains)}]
    set members {}
    while {$taken < $goal} {
        set index $next
        while {$index < [llength $sequence] && $taken + [llength [lindex $sequence $index]] > $goal} {
            incr index
        }
        if {$index == [llength $sequence]} {
            error "no scan unit fits the end of chain $chain"
        }
        set unit [lindex $sequence $index]
        if {$index == $next} {
            incr next
        } else {
            set sequence [lreplace $sequence $index $index]
        }
        lappend members {*}$unit
        incr taken [llength $unit]
    }
    lappend chains $members
}

# chain 15 keeps its order and its connections
lappend chains [lindex $old_chains $core_chains]

# unstitch the clk chains: cells that drive only a scan input between two flops were sized for the old
# order and go, while each chain's port paths stay and take the new ends
set removed 0
set removed_holds 0
foreach members [lrange $old_chains 0 [expr {$core_chains - 1}]] {
    set position 0
    foreach inst $members {
        set cells {}
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        while {$position > 0 && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            lappend cells $driver
            set net [[$driver findITerm A] getNet]
        }
        $iterm disconnect
        foreach cell $cells {
            set output [[$cell findITerm Y] getNet]
            if {[string match hold* [$cell getName]]} {
                incr removed_holds
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
        }
        incr position
    }
}
puts "cells removed from the scan paths between flops: $removed, $removed_holds of them hold buffers"

# a hop of more than 10 um, between two flops or from the last flop to the scan_out path, gets a buffer
# beside the flop: QN is an x1 output that also drives logic, and without the buffer the bare wires of long
# hops took setup at SS down to -50 ps
set hop_limit [ord::microns_to_dbu 10]
set hop_buffers 0
proc hop_buffer {net flop master} {
    global block hop_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_hop_$hop_buffers]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_hop_net_$hop_buffers]
    [$buffer findITerm Y] connect $net
    incr hop_buffers
    return $net
}
proc distance {first second} {
    lassign [$first getLocation] from_x from_y
    lassign [$second getLocation] to_x to_y
    return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# stitch: each chain's scan_in path to the first SI, each QN to the next SI, the last QN to the scan_out path
set report [open $report_dir/scan_chains.txt.new w]
puts $report "# chain position instance clock output stored"
puts $report "# output is QN, inverted from the flop's state; stored is the value held after shifting bit b in at scan_in: b or ~b"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    lappend lengths [llength $members]
    set net [lindex $chain_starts $chain]
    set position 0
    set previous NULL
    foreach inst $members {
        if {$chain < $core_chains} {
            if {$previous ne "NULL" && [distance $previous $inst] > $hop_limit} {
                set net [hop_buffer $net $previous BUFx2_ASAP7_75t_R]
            }
            [$inst findITerm SI] connect $net
        }
        set previous $inst
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $net
        }
        set stored [expr {$position % 2 ? "~b" : "b"}]
        puts $report "$chain $position [$inst getName] [dict get $domain $inst] QN $stored"
        incr position
    }
    if {$chain < $core_chains} {
        set end_pin [lindex $chain_ends $chain]
        if {[distance $previous [$end_pin getInst]] > $hop_limit} {
            set net [hop_buffer $net $previous BUFx4_ASAP7_75t_R]
        }
        $end_pin disconnect
        $end_pin connect $net
    }
}
close $report
puts "scan chains: [llength $chains], lengths $lengths"
puts "buffers on scan hops of more than 10 um: $hop_buffers"
global_connect
detailed_placement

# chain checks: one clock each, no chain ends on a first synchroniser stage, every flop once, and no
# functional input with a new source
set faults {}
set sources_after [functional_sources]
set moved 0
dict for {pin source} $sources_before {
    if {![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source} {
        if {[incr moved] <= 10} {
            lappend faults "$pin was driven from $source, now from [expr {[dict exists $sources_after $pin] ? [dict get $sources_after $pin] : "nothing"}]"
        }
    }
}
puts "functional inputs compared: [dict size $sources_before], with a new source: $moved"
set seen [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clocks [lsort -unique [lmap inst $members {dict get $domain $inst}]]
    if {$clocks ne [expr {$chain < $core_chains ? "clk" : "ring_clk"}]} {
        lappend faults "chain $chain is on $clocks"
    }
    if {[dict exists $next_stage [lindex $members end]]} {
        lappend faults "chain $chain ends on [[lindex $members end] getName], which feeds [[dict get $next_stage [lindex $members end]] getName]"
    }
    foreach inst $members {
        dict incr seen $inst
    }
}
foreach inst $flops {
    if {![dict exists $seen $inst] || [dict get $seen $inst] != 1 || [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend faults "[$inst getName] is not on exactly one chain"
    }
}
set lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "clk chain lengths $lengths differ by more than one flop"
}
if {[llength $faults]} {
    error "scan chains are not legal:\n[join $faults \n]"
}

# the order on the tree, counted and bounded from the database; the chain report is replaced only after it
source [file dirname [info script]]/../scripts/check_scan_order.tcl
file rename -force $report_dir/scan_chains.txt.new $report_dir/scan_chains.txt

check_placement -verbose
estimate_parasitics -placement
report_stage 5_2_scan_order
write_db $build_dir/5_2_scan_order.odb
