# one corner's Liberty view of the block, in a session of its own
source [file join [file dirname [info script]] handoff_session.tcl]

# functional constraints without the port loads, which wait until the model is written
# a load read before the parasitics stays in each net's reduced model after write_timing_model sets it aside,
# and the model's output tables would then add it a second time
set channel [open $::env(SDC_FUNC)]
set constraints [read $channel]
close $channel
set loads [regexp -all -inline -line {^set_load .*$} $constraints]
set constraints [regsub -all -line {^set_load .*$} $constraints ""]

# the views count from the pins: the stand-in driver ahead of every input, clocks included, gives way to the
# transition that it gives each pin at the sign-off (flow/handoff_transitions.tcl), so that no arc holds its delay
if {[regsub -all -line {^set_driving_cell .*\[all_inputs\]$} $constraints "" constraints] != 1} {
    error "the functional SDC holds no single set_driving_cell line on all inputs"
}
set channel [open $handoff_dir/lairg_spd_transitions_$corner.sdc]
append constraints "\n" [read $channel]
close $channel
set view_sdc $build_dir/lairg_spd_views_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# parasitics of the one extraction, read after the constraints, whose clock arrivals already reduced every net
read_spef $handoff_dir/lairg_spd_$corner.spef
report_worst_slack -max
report_worst_slack -min

set model $build_dir/lairg_spd_${corner}_model.lib
write_timing_model -library_name lairg_spd_$corner -cell_name lairg_spd $model

# write_timing_model sets the SDC's derates aside, so every check and output arc is taken again from the flat
# timing with the sign-off's loads and derates and the pins' transitions
foreach line $loads {
    eval $line
}
read_spef $handoff_dir/lairg_spd_$corner.spef

# latest arrival in ps at a pin from one clock's rising edge
proc latest_arrival {pin edge clock} {
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] && $name eq $clock} {
                set time [expr {[$path arrival] * 1e12}]
                if {$found eq "" || $time > $found} {
                    set found $time
                }
            }
        }
        $paths finish
    }
    return $found
}

# setup and hold arcs: data delay from the port pin, less the capture clock's latency, plus the check
set arcs [dict create]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {side type} {max setup_rising min hold_rising} {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [get_name [get_property $path_end endpoint_clock]]
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
                set latency [expr {[$path_end target_clk_delay] * 1e12}]
                set check [expr {[$path_end margin] * 1e12}]
                set value [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                set key [list $name $clock $type $edge]
                if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                    dict set arcs $key $value
                }
            }
        }
    }
}

# clock to output: the latest arrival at the port under its sign-off load
set arrivals [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock {clk ring_clk} {
        foreach edge {rise fall} {
            set time [latest_arrival [sta::find_pin $name] $edge $clock]
            if {$time ne ""} {
                dict set arrivals [list $name $clock $edge] $time
                dict set loads_ff $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
            }
        }
    }
}

# linear inside the table and beyond its ends, as the timer reads it
proc table_value {indices values load} {
    set last [expr {[llength $indices] - 1}]
    set i 0
    while {$i < $last - 1 && $load > [lindex $indices $i+1]} {
        incr i
    }
    set x0 [lindex $indices $i]
    set x1 [lindex $indices $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the model with its arcs replaced: a constraint by its value, a delay table moved to the flat arrival at the
# sign-off load, which the timer looks up with the pin's own capacitance added
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set patched {}
set replaced 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {capacitance : ([0-9.eE+-]+);} $line -> capacitance
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]
        && $type in {setup_rising hold_rising}} {
        set key [list $pin $related $type $edge]
        if {![dict exists $arcs $key]} {
            error "$pin: no flat $type arc for the $edge edge against $related"
        }
        lappend patched $line "$indent  values(\"[format %.5f [dict get $arcs $key]]\");"
        incr i
        incr replaced
        continue
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $type eq "rising_edge"} {
        set key [list $pin $related $edge]
        if {![dict exists $arrivals $key]} {
            error "$pin: no flat arrival for the $edge edge from $related"
        }
        set index_line [lindex $lines $i+1]
        set values_line [lindex $lines $i+2]
        regexp {index_1\("([^"]+)"\)} $index_line -> indices
        regexp {^(\s*)values\("([^"]+)"\)} $values_line -> indent values
        set indices [split [string map {" " ""} $indices] ,]
        set values [split [string map {" " ""} $values] ,]
        set load [expr {[dict get $loads_ff $pin] + $capacitance}]
        set shift [expr {[dict get $arrivals $key] - [table_value $indices $values $load]}]
        set moved [lmap value $values { format %.5f [expr {$value + $shift}] }]
        lappend patched $line $index_line "${indent}values(\"[join $moved ,]\");"
        incr i 2
        incr replaced
        continue
    }
    lappend patched $line
}
puts "$corner: [dict size $arcs] check arcs and [dict size $arrivals] output arrivals measured, $replaced arcs replaced"
if {$replaced != [dict size $arcs] + [dict size $arrivals]} {
    error "the model and the flat timing do not hold the same arcs"
}
set channel [open $handoff_dir/lairg_spd_$corner.lib w]
puts -nonewline $channel [join $patched \n]
close $channel
file delete $model
