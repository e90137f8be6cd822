foreach variable {PLATFORM_DIR SDC_FUNC CHECK_DB CHECK_CORNER CHECK_SPEF CHECK_LIBERTY CHECK_TRANSITIONS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "PORT TIMING FAIL: $variable is not set"
        exit 1
    }
}
foreach variable {CHECK_DB CHECK_SPEF CHECK_LIBERTY SDC_FUNC CHECK_TRANSITIONS} {
    if {![file readable $::env($variable)]} {
        puts "PORT TIMING FAIL: $::env($variable) cannot be read"
        exit 1
    }
}
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set limit_ps 1.0
suppress_message STA 1212

foreach vt {R L SL} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DB)

# the views count from the block's pins, so the flat timing here does too: the functional constraints with the
# stand-in driver ahead of every input taken out, and each pin given the transition that the driver gives it at
# the sign-off (CHECK_TRANSITIONS, written by flow/handoff_transitions.tcl)
set channel [open $::env(SDC_FUNC)]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $constraints "" constraints] != 1} {
    puts "PORT TIMING FAIL: $::env(SDC_FUNC) holds no single set_driving_cell line"
    exit 1
}
set channel [open $::env(CHECK_TRANSITIONS)]
set transitions [read $channel]
close $channel
set given [regexp -all -line {^set_input_transition -(rise|fall) -(max|min) [0-9.]+ \[get_ports \{[^\}]+\}\]$} $transitions]
if {$given != 4 * [llength [all_inputs]]} {
    puts "PORT TIMING FAIL: $::env(CHECK_TRANSITIONS) gives $given transitions for [llength [all_inputs]] inputs"
    exit 1
}
set channel [file tempfile pin_sdc]
puts $channel $constraints
puts $channel $transitions
close $channel

# the sign-off's order: parasitics, constraints, and the parasitics again
# the port delays count from the register nearest the mean clock arrival, which the SDC chooses as it is read,
# and without parasitics it would choose another
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $pin_sdc
file delete $pin_sdc
read_spef $::env(CHECK_SPEF)
report_worst_slack -max
report_worst_slack -min

# worst slack of each port group, for the summary
set slacks [dict create]
proc worst_slack {port type slack} {
    global slacks
    set key [list [regsub {\[\d+\]$} $port ""] $type]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
    }
}

# flat setup and hold arcs, from the port pin to each capture register, against the clock at its port
set flat [dict create]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {side type} {max setup min hold} {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [get_name [get_property $path_end endpoint_clock]]
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
                set latency [expr {[$path_end target_clk_delay] * 1e12}]
                set check [expr {[$path_end margin] * 1e12}]
                set value [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                set key [list $name $type $clock $edge]
                if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
                    dict set flat $key $value
                }
                worst_slack $name $type [get_property $path_end slack]
            }
        }
    }
}

# flat clock to output, the latest path from the clock edge at its port under the sign-off load
set loads [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set loads $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max \
                              -group_path_count 1000000 -endpoint_path_count 10] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock eq "NULL" || $clock eq ""} {
                continue
            }
            set key [list $name output [get_name $clock] $edge]
            set value [expr {[$path_end data_arrival_time] * 1e12}]
            if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
                dict set flat $key $value
            }
            worst_slack $name setup [get_property $path_end slack]
        }
    }
    foreach path_end [find_timing_paths -to $port -path_delay min -group_path_count 1000000 -endpoint_path_count 10] {
        worst_slack $name hold [get_property $path_end slack]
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

# hand-off arcs, each clock to output table read at the sign-off load plus the pin's own capacitance
set channel [open $::env(CHECK_LIBERTY)]
set lines [split [read $channel] \n]
close $channel
set view [dict create]
set pin ""
set type ""
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {capacitance : ([0-9.eE+-]+);} $line -> capacitance
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge] && $type in {setup_rising hold_rising}} {
        if {![regexp {values\("([^"]+)"\)} [lindex $lines $i+1] -> value]} {
            puts "PORT TIMING FAIL: line [expr {$i + 2}] of the Liberty holds no value"
            exit 1
        }
        dict set view [list $pin [lindex [split $type _] 0] $related $edge] $value
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $type eq "rising_edge"} {
        if {![regexp {index_1\("([^"]+)"\)} [lindex $lines $i+1] -> indices]
            || ![regexp {values\("([^"]+)"\)} [lindex $lines $i+2] -> values]} {
            puts "PORT TIMING FAIL: line [expr {$i + 1}] of the Liberty holds no table"
            exit 1
        }
        if {![dict exists $loads $pin]} {
            puts "PORT TIMING FAIL: $pin of the Liberty is no output of the layout"
            exit 1
        }
        set indices [split [string map {" " ""} $indices] ,]
        set values [split [string map {" " ""} $values] ,]
        set load [expr {[dict get $loads $pin] + $capacitance}]
        dict set view [list $pin output $related $edge] [table_value $indices $values $load]
    }
}

# one row for each port, arc and clock
set rows [dict create]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    dict set rows [lrange $key 0 2] 1
}
puts ""
puts "port timing at $corner: flat layout with [file tail $::env(CHECK_SPEF)], from the pins, against [file tail $::env(CHECK_LIBERTY)], ps"
puts [format "%-20s %-6s %-8s %10s %10s %10s %10s %8s" port arc clock "flat rise" "view rise" "flat fall" "view fall" diff]
set failures 0
set compared 0
set worst 0.0
set worst_row ""
foreach row [lsort -dictionary -index 0 [lsort -index 1 [dict keys $rows]]] {
    set cells {}
    set difference 0.0
    set missing 0
    foreach edge {rise fall} {
        set key [concat $row $edge]
        set have_flat [dict exists $flat $key]
        set have_view [dict exists $view $key]
        foreach have [list $have_flat $have_view] table {flat view} {
            if {$have} {
                lappend cells [format %.2f [dict get [set $table] $key]]
            } else {
                lappend cells -
            }
        }
        if {$have_flat && $have_view} {
            set difference [expr {max($difference, abs([dict get $flat $key] - [dict get $view $key]))}]
            incr compared
        } elseif {$have_flat || $have_view} {
            set missing 1
        }
    }
    set verdict [expr {$missing ? "missing" : ($difference > $limit_ps ? "over" : "")}]
    if {$verdict ne ""} {
        incr failures
    }
    if {$difference > $worst} {
        set worst $difference
        set worst_row $row
    }
    puts [format "%-20s %-6s %-8s %10s %10s %10s %10s %8.2f %s" {*}$row {*}$cells $difference $verdict]
}

puts ""
puts "worst slack of each port group at $corner, from the pins without the stand-in driver, ps"
puts [format "%-16s %10s %10s" group setup hold]
foreach group [lsort -unique [lmap key [dict keys $slacks] { lindex $key 0 }]] {
    set cells {}
    foreach type {setup hold} {
        if {[dict exists $slacks [list $group $type]]} {
            lappend cells [format %.2f [dict get $slacks [list $group $type]]]
        } else {
            lappend cells -
        }
    }
    puts [format "%-16s %10s %10s" $group {*}$cells]
}

puts ""
puts [format "%s: %d arcs compared on %d rows, largest difference %.2f ps (%s)" $corner $compared [dict size $rows] $worst [join $worst_row]]
if {$compared == 0} {
    puts "PORT TIMING FAIL: no arc was compared"
    exit 1
}
if {$failures} {
    puts "PORT TIMING FAIL: $failures rows over $limit_ps ps or with an arc on one side only"
    exit 1
}
puts "PORT TIMING PASS"
