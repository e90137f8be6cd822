source [file dirname [info script]]/corners.tcl

read_db $build_dir/4_place.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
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

# scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk ring_clk}} {
        error "[$inst getName] is clocked from '$clock', not from clk or ring_clk"
    }
    dict set domain $inst $clock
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
    set box [$inst getBBox]
    lappend units [list [um [$box xMin]] [um [$box yMin]] [dict get $domain $inst] $members]
}
foreach inst $flops {
    if {![dict exists $grouped $inst]} {
        error "[$inst getName] is a later synchroniser stage whose first stage was not found"
    }
}
set synchronisers 0
foreach unit $units {
    if {[llength [lindex $unit 3]] > 1} {
        incr synchronisers
    }
}
puts "scan units: [llength $units] ([llength $flops] flops, $synchronisers synchroniser groups kept whole)"

# serpentine through columns of a slice: up the first, down the next, so a chain starts and ends at the south edge
proc serpentine {slice column_width} {
    set xs [lmap unit $slice {lindex $unit 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
    set step [expr {max(($east - $west) / $columns, 1e-3)}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach unit $slice {
            set index [expr {min($columns - 1, int(([lindex $unit 0] - $west) / $step))}]
            if {$index == $column} {
                lappend members $unit
            }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 1 $members]
    }
    return $ordered
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 3]]
    }
    return $count
}

# chains 0 to 14: clk flops in slices of equal length from west to east
set core_units [lsort -real -index 0 [lsearch -all -inline -index 2 -exact $units clk]]
set ring_units [lsearch -all -inline -index 2 -exact $units ring_clk]
set core_chains 15
set column_width 3.0
set total [flop_count $core_units]
set chains {}
set taken 0
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / $core_chains)}]
    set end $start
    while {$end < [llength $core_units] && $taken < $goal} {
        incr taken [llength [lindex $core_units $end 3]]
        incr end
    }
    lappend chains [serpentine [lrange $core_units $start [expr {$end - 1}]] $column_width]
    set start $end
}

# chain 15: every ring_clk flop
lappend chains [serpentine $ring_units $column_width]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to the scan_out buffer
set report [open $report_dir/scan_chains.txt w]
puts $report "# chain position instance clock output stored"
puts $report "# output is QN, inverted from the flop's state; stored is the value held after shifting bit b in at scan_in: b or ~b"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members {}
    foreach unit [lindex $chains $chain] {
        lappend members {*}[lindex $unit 3]
    }
    lappend lengths [llength $members]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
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

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver eq "NULL" || ![string match BUF* [[$port_driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$port_driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
close $report
puts "scan chains: [llength $chains], lengths $lengths"

# chain checks: one clock each, no chain ends on a first synchroniser stage
set faults {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set clocks [lsort -unique [lmap unit [lindex $chains $chain] {lindex $unit 2}]]
    if {[llength $clocks] != 1} {
        lappend faults "chain $chain mixes $clocks"
    }
    set last [lindex [lindex $chains $chain end 3] end]
    if {[dict exists $next_stage $last]} {
        lappend faults "chain $chain ends on [$last getName], which feeds [[dict get $next_stage $last] getName]"
    }
}
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend faults "[$inst getName] has no scan input"
    }
}
if {[llength $faults]} {
    error "scan chains are not legal:\n[join $faults \n]"
}

# a buffer at every port that switches, the scan ports included
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_scan
write_db $build_dir/4_2_scan.odb
