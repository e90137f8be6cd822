if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "CLOCK TAPS FAIL: no database, set CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc um {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# macro outlines, and the channel edges: every macro edge that faces open core
set macros {}
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend edges [$box xMin] [$box xMax]
    }
}
if {[llength $macros] == 0} {
    puts "CLOCK TAPS FAIL: no macros in [$block getName]"
    exit 1
}

# a point's channel is named by the nearest macro edges to its west and east that no core lies between;
# two points share a channel when no macro spans the x range between them
proc same_channel {x1 x2} {
    global macros
    set low [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {$left >= $low && $right <= $high} {
            return 0
        }
    }
    return 1
}
proc over_macro {inst} {
    global macros
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            return $name
        }
    }
    return ""
}

# trunk, taps and the buffers and gates that stand beside them
set failures 0
set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set trunk [regexp {^clock_(root|trunk_|tap_|free_|macro_feed_)} $name]
    if {!$trunk && ![string match ICG* $master]} {
        continue
    }
    if {[string match clock_tap_* $name]} {
        lappend taps $inst
    }
    set macro [over_macro $inst]
    if {$macro ne ""} {
        lassign [$inst getLocation] x y
        puts "CLOCK TAPS FAIL: $name ($master) at ([um $x], [um $y]) um lies on $macro"
        incr failures
    }
}
if {[llength $taps] == 0} {
    puts "CLOCK TAPS FAIL: no clock_tap_* buffer in the database"
    exit 1
}
foreach tap [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $taps] {
    lassign [$tap getLocation] x y
    puts "tap [$tap getName] at ([um $x], [um $y]) um"
}

# every clk sink: the first tap above it, through buffers and gates, stands in the sink's channel; a sink
# with no tap above it must hang on the ring clock
proc tap_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        if {[string match clock_tap_* [$driver getName]]} {
            return $driver
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
set sinks 0
set ring_sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    set tap [tap_above $pin]
    if {$tap eq "ring_clk"} {
        incr ring_sinks
        continue
    }
    if {![string match *dbInst $tap]} {
        puts "CLOCK TAPS FAIL: [$inst getName] hangs on no tap (its clock path ends at net '$tap')"
        incr failures
        continue
    }
    set box [$pin getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tap_x [lindex [$tap getLocation] 0]
    if {![same_channel $sink_x $tap_x]} {
        puts "CLOCK TAPS FAIL: [$inst getName] at x [um $sink_x] um hangs on [$tap getName] at x [um $tap_x] um, across a macro"
        incr failures
    }
    incr sinks
}

puts "$sinks clk sinks under [llength $taps] taps, $ring_sinks ring_clk sinks"
if {$sinks == 0} {
    puts "CLOCK TAPS FAIL: no sink under a tap"
    exit 1
}
if {$failures} {
    puts "CLOCK TAPS FAIL: $failures faults"
    exit 1
}
puts "CLOCK TAPS PASS"
