read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc result {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-24s %s" $item $detail]
    } else {
        puts [format "FAIL  %-24s %s" $item $detail]
        incr failures
    }
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {abs($die_width - 340.74) < 0.001 && abs($die_height - 170.37) < 0.001}] die [format "%.3f x %.3f um" $die_width $die_height]
result [expr {abs($die_width / $die_height - 2.0) < 1e-6}] aspect [format "%.3f" [expr {$die_width / $die_height}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins {
    if {$margin < 1.0 || $margin > 1.1} {
        set margins_ok 0
    }
}
result $margins_ok core_margins "west south east north [join $margins { }] um"

# utilization, cells, taps and macros over the core, fill left out; 53% is the starting target and a shortfall is
# a listed miss
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization >= 53.0} {
    puts [format "PASS  %-24s %.1f %% (target 53 %%)" utilization $utilization]
} else {
    puts [format "MISS  %-24s %.1f %% (target 53 %%, the netlist is smaller than planned)" utilization $utilization]
}

# zones, as offsets from the core's west edge
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
proc zone {from to} {
    global core_left
    return [list [expr {$core_left + $from - 0.1}] [expr {$core_left + $to + 0.1}]]
}
set tree_zone [zone 15 90]
set gap_zone [zone 90 98.2]
set clock_zone [zone 175.36 197.25]
set rule_pairs [dict create a [zone 98.2 153.55] b [zone 158.55 213.85] c [zone 218.85 274.2]]
set policy_zone [zone 297.4 338.4]

# macros: orientation, zone, and the side their pins face
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    result [expr {$orient in {R0 MY MX R180}}] orientation "$name $orient"
    if {$master eq "fakeram_256x64" && [regexp {level\D{0,3}([1-6])} $name -> level]} {
        lassign $tree_zone from to
        set facing [expr {$level % 2 ? "MY" : "R0"}]
        set ok [expr {$x1 >= $from && $x2 <= $to && $y2 <= $core_top - 40.0 && $orient eq $facing}]
        result $ok zone "$name tree level $level at x [format %.2f-%.2f $x1 $x2] $orient"
    } elseif {$master eq "fakeram_256x128" && [regexp {rule_([abc])} $name -> part]
              && [regexp {lane\D{0,3}([0-3])} $name -> lane]} {
        lassign [dict get $rule_pairs $part] from to
        set middle [expr {($from + $to) / 2}]
        set facing [expr {$lane % 2 ? "R0" : "MY"}]
        set column_ok [expr {$lane % 2 ? $x1 >= $middle : $x2 <= $middle}]
        set row_ok [expr {$lane < 2 ? $y1 - $core_bottom < 1.0 : $core_top - $y2 < 1.0}]
        set ok [expr {$x1 >= $from && $x2 <= $to && $column_ok && $row_ok && $orient eq $facing}]
        result $ok zone "$name part $part lane $lane at x [format %.2f-%.2f $x1 $x2] $orient"
    } elseif {$master eq "fakeram7_2048x39"} {
        lassign $policy_zone from to
        set ok [expr {$x1 >= $from && $x2 <= $to && $orient in {R0 MX}}]
        result $ok zone "$name policy at x [format %.2f-%.2f $x1 $x2] $orient"
    } else {
        result 0 zone "$name ($master) belongs to no zone"
    }

    # keep-out: no row within 1 um of the macro
    set near 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMax]] > $x1 - 0.99 && [um [$row_box xMin]] < $x2 + 0.99
            && [um [$row_box yMax]] > $y1 - 0.99 && [um [$row_box yMin]] < $y2 + 0.99} {
            incr near
        }
    }
    result [expr {$near == 0}] keep_out "$name, $near rows within 1 um"
}
result [expr {$macro_count == 19}] macro_count $macro_count

# slivers between rule pairs hold no rows
foreach {west east} {a b b c} {
    set from [lindex [dict get $rule_pairs $west] 1]
    set to [lindex [dict get $rule_pairs $east] 0]
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMax]] > $from && [um [$row_box xMin]] < $to} {
            incr rows
        }
    }
    result [expr {$rows == 0}] keep_out "gap between parts $west and $east holds $rows rows"
}

# pins by edge
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
proc expected_side {name} {
    switch -glob $name {
        key_* { return west }
        result_* { return east }
        ring_* { return north }
        default { return south }
    }
}
set side_faults {}
set layer_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        incr pin_count
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
            set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
            if {$x < 0.5} {
                set side west
            } elseif {$x > $die_right - 0.5} {
                set side east
            } elseif {$y < 0.5} {
                set side south
            } elseif {$y > $die_top - 0.5} {
                set side north
            } else {
                set side inside
            }
            if {$side ne [expected_side $name]} {
                lappend side_faults "$name on $side"
            }
            if {$name eq "rst_n"} {
                lassign $gap_zone from to
                if {$x < $from || $x > $to} {
                    lappend side_faults "$name at x [format %.2f $x], outside the gap"
                }
            }
            if {$name eq "clk"} {
                lassign $clock_zone from to
                if {$x < $from || $x > $to} {
                    lappend side_faults "$name at x [format %.2f $x], outside the channel of rule part b"
                }
            }
            if {[string match ring_* $name]} {
                lassign $tree_zone from to
                if {$x < $from || $x > $to} {
                    lappend side_faults "$name at x [format %.2f $x], outside the tree zone"
                }
            }
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend layer_faults "$name on $layer"
            }
        }
    }
}
result [expr {[llength $side_faults] == 0}] pin_sides "$pin_count pins [join [lrange $side_faults 0 9] {, }]"

# signal routing layers
set top_layer [$block getMaxRoutingLayer]
set top_name [expr {$top_layer > 0 ? [[[ord::get_db_tech] findRoutingLayer $top_layer] getName] : "unset"}]
result [expr {$top_layer == 7 && [llength $layer_faults] == 0}] routing_layers "signals up to $top_name [join $layer_faults {, }]"

# scan: every flop has a scan twin, every scan and gate enable reaches scan_en
set scan_enable [$block findNet scan_en]
proc from_scan_enable {net} {
    global scan_enable
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $scan_enable} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set plain 0
set scan_flops 0
set loose_enables 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        incr plain
    } elseif {[regexp {^SDF} $master]} {
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} {
            incr loose_enables
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    } elseif {[regexp {^ICG} $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} {
            incr loose_enables
        }
    }
}
result [expr {$plain == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain without scan"
result [expr {$loose_enables == 0}] scan_enable "$loose_enables enables not driven from scan_en"
puts [format "INFO  %-24s %d of %d SI pins connected (chains are stitched after placement)" scan_chains $stitched $scan_flops]

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
