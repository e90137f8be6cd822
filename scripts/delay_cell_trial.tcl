source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/parasitics.tcl

foreach variable {TRIAL_DB TRIAL_SPEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "$variable is not set or cannot be read"
    }
}
read_db $::env(TRIAL_DB)
set_dont_use $dont_use
set delay_cells {}
foreach size {1 2 3 4} {
    foreach vt {L R} {
        lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
}
unset_dont_use $delay_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# parasitics, constraints and parasitics again, as the ECO stage reads them
proc read_routed_parasitics {spef} {
    foreach corner {slow fast} {
        utl::teeStringBegin
        set failed [catch {read_spef -corner $corner $spef} message]
        set log [utl::teeStringEnd]
        if {$failed || [regexp -line {^.*\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $log message]} {
            error "$spef: $message"
        }
    }
}
read_routed_parasitics $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
read_routed_parasitics $::env(TRIAL_SPEF)

# The sign-off deck runs on a sample of the die's windows, so the picks can be kept to a list of boxes in um,
# one "x0 y0 x1 y1" a line, with a margin for the cell's placement.
set margin 2.0
set windows {}
if {[info exists ::env(TRIAL_WINDOWS)] && $::env(TRIAL_WINDOWS) ne ""} {
    set channel [open $::env(TRIAL_WINDOWS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 4} {
            error "$::env(TRIAL_WINDOWS): unparsed line '$line'"
        }
        lappend windows $line
    }
    close $channel
} else {
    set die [$block getDieArea]
    lappend windows [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

proc window_of {x y} {
    global windows margin
    set index 0
    foreach box $windows {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 + $margin && $y <= $y1 - $margin} {
            return $index
        }
        incr index
    }
    return -1
}

# hold endpoints with setup room at SS for the slowest delay cell
set setup_floor 150
set candidates [dict create sram {} scan {} data {}]
proc add_candidate {class pin} {
    global candidates setup_floor
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
        return
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $setup_floor || $setup > 1e6 || $hold > 1e6} {
        return
    }
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set window [window_of $x $y]
    if {$window < 0} {
        return
    }
    dict lappend candidates $class [list [get_full_name $pin] $x $y $window $setup $hold]
}

# SRAM inputs on the macro's left edge with M4 pins, scan inputs, register data
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        set left [[[$iterm getInst] getBBox] xMin]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getBBox] xMin] - $left > [ord::microns_to_dbu 0.5]} {
            continue
        }
        set layers [lmap box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {[$box getTechLayer] getName}]
        if {"M4" in $layers} {
            add_candidate sram $pin
        }
    }
}
foreach {class name} {scan SI data D} {
    foreach pin [get_pins */$name] {
        if {[regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
            add_candidate $class $pin
        }
    }
}
foreach class {sram scan data} {
    puts "trial: [llength [dict get $candidates $class]] $class candidates"
}

# one candidate a window for registers, every one for the few SRAM pins, then each pick as far as possible from
# those before it
set picks {}
set order [lrepeat 8 sram]
for {set index 0} {$index < 28} {incr index} {
    lappend order scan data
}
set pool(sram) [dict get $candidates sram]
foreach class {scan data} {
    set best [dict create]
    foreach candidate [dict get $candidates $class] {
        set window [lindex $candidate 3]
        if {![dict exists $best $window] || [lindex $candidate 4] > [lindex [dict get $best $window] 4]} {
            dict set best $window $candidate
        }
    }
    set pool($class) [dict values $best]
}
foreach class $order {
    set chosen -1
    set farthest -1
    set index 0
    foreach candidate $pool($class) {
        lassign $candidate name x y
        set nearest 1e9
        foreach pick $picks {
            set nearest [expr {min($nearest, hypot($x - [lindex $pick 2], $y - [lindex $pick 3]))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set chosen $index
        }
        incr index
    }
    if {$chosen < 0} {
        error "no $class candidate left"
    }
    set pick [lindex $pool($class) $chosen]
    set pool($class) [lreplace $pool($class) $chosen $chosen]
    lappend picks [list $class {*}$pick]
}

# cells that move or change lose their wires and are routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# the cell types in turn within each class, so that every class gets every type
set count [dict create sram 0 scan 0 data 0]
set inserted {}
foreach pick $picks {
    lassign $pick class name x y window setup hold
    set cell [lindex $delay_cells [expr {[dict get $count $class] % [llength $delay_cells]}]]
    dict incr count $class
    set index [llength $inserted]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name trial_delay_$index -net_name trial_delay_net_$index

    # insert_buffer adds a count to the name, so the cell is found as the driver of the pin's new net
    set buffer NULL
    foreach iterm [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
        error "no $cell drives $name"
    }
    lappend inserted [list [$buffer getName] $cell $class $name $setup $hold]
    puts [format "trial: %s %s at %s (%s), %.2f %.2f um, setup %.1f ps, hold %.1f ps" [$buffer getName] $cell $name $class \
              $x $y $setup $hold]
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key [$inst getName]
        if {![dict exists $before $key] || [dict get $before $key] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
            set changed 1
        }
    }
    if {$changed && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "trial: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/delay_cell_trial_congestion.rpt

set start [clock seconds]
detailed_route -output_drc $report_dir/delay_cell_trial_drc.rpt -droute_end_iter 10 -verbose 1
puts "trial: detailed route [expr {[clock seconds] - $start}] s"
filler_placement $fillers
global_connect
check_placement -verbose

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "trial: $renamed nets renamed"

# The trial takes the final database's names, which flow/gds.py and the sign-off read, so it runs in a build
# folder of its own. Both are written before any extraction.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# placed delay cells, one a line with their box in um, for reading the markers
set channel [open $report_dir/delay_cell_trial_cells.txt w]
foreach entry $inserted {
    lassign $entry name cell class pin
    set box [[$block findInst $name] getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
    puts $channel "$name $cell $class $pin $corners"
}
close $channel

# endpoint slack on the trial's own extraction
extract_routed_parasitics $build_dir/6_final.spef
set worst_setup 1e9
foreach entry $inserted {
    lassign $entry name cell class pin setup hold
    set pin [get_pins $pin]
    set setup_after [get_property $pin slack_max]
    set worst_setup [expr {min($worst_setup, $setup_after)}]
    puts [format "trial: %s %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $cell $setup $setup_after $hold \
              [get_property $pin slack_min]]
}
puts [format "trial: worst trial endpoint setup %.1f ps" $worst_setup]
foreach scene {slow fast} {
    puts [format "trial: %s setup wns %.2f ps, hold wns %.2f ps" $scene [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
              [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
