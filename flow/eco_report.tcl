set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
file mkdir $report_dir
set_thread_count $::env(THREADS)
suppress_message STA 1212

if {$corner ni {SS TT FF}} {
    error "ECO_CORNER is $corner, not SS, TT or FF"
}

# functional mode by default; shift mode writes its slacks and hold endpoints under names of their own
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "ECO_MODE is $mode, not func or shift"
}
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set suffix [expr {$mode eq "func" ? "" : "_shift"}]
foreach file [list $build_dir/$stage.odb $build_dir/$stage.spef $sdc] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# one corner alone, read as the sign-off reads it, since a second corner moves the SDC's reference register
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/$stage.odb

# parasitics before the constraints, whose port budgets take the mean clock arrival, and again after them,
# since a net reduced for that arrival keeps its model through later loads
proc read_parasitics {spef} {
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$spef: $message"
    }
    if {[regexp -line {^.*\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $log line]} {
        error "$spef: $line"
    }
}
read_parasitics $build_dir/$stage.spef

set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "$sdc: $message"
}
if {[regexp -line {^.*\[WARNING STA-\d+\].*$} $log line]} {
    error "$sdc is not clean: $line"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $build_dir/$stage.spef

# worst slacks in ps
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set channel [open $report_dir/${stage}_${corner}${suffix}_timing.txt w]
puts $channel [format "%-2s %s setup wns %8.2f ps, tns %10.2f ps, hold wns %8.2f ps, tns %10.2f ps" \
                   $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel
puts [exec cat $report_dir/${stage}_${corner}${suffix}_timing.txt]

# hold endpoints under the ECO stage's floor
set hold_floor 5.5
set channel [open $report_dir/${stage}_${corner}${suffix}_hold.txt w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $hold_floor -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    puts $channel [format "%s %.2f %s" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $start]
}
close $channel

# paths, clock arrivals and port registers in functional mode only
if {$mode eq "shift"} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
        > $report_dir/${stage}_${corner}_shift_paths.txt
    report_checks -path_delay min -group_path_count 10 -format end >> $report_dir/${stage}_${corner}_shift_paths.txt
    exit
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/${stage}_${corner}_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/${stage}_${corner}_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    >> $report_dir/${stage}_${corner}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_${corner}_paths.txt

# port registers: the registers on paths from key_* and to key_ready and result_*
proc add_port_registers {pins_name path_ends} {
    upvar $pins_name pins
    foreach path_end $path_ends {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]]} {
                continue
            }
            set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
            dict set pins [get_full_name $clock_pin] $clock_pin
        }
    }
}

# each search frees the path ends of the one before, so each list is read before the next search
set port_pins [dict create]
add_port_registers port_pins [find_timing_paths -to [get_ports {result_* key_ready}] -group_path_count 1000 \
                                  -endpoint_path_count 1]
add_port_registers port_pins [find_timing_paths -from [get_ports key_*] -group_path_count 10000 \
                                  -endpoint_path_count 1 -unique_paths_to_endpoint]

# clock arrivals as the clock tree check takes them, without derates, once the slacks are written
unset_timing_derate
proc rise_arrival {pin clock} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            set found [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $found
}

sta::find_timing 1
set channel [open $report_dir/${stage}_${corner}_clocks.txt w]
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    set median [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]]
                      : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2}]
    puts $channel [format "%-2s %-8s sinks %5d  min %6.1f  median %6.1f  max %6.1f ps  skew %5.1f ps" \
                       $corner $clock $count [lindex $sorted 0] $median [lindex $sorted end] \
                       [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set arrivals [dict create]
dict for {name pin} $port_pins {
    set arrival [rise_arrival $pin clk]
    if {$arrival eq ""} {
        error "no clk arrival at port register $name"
    }
    dict set arrivals $name $arrival
}
if {[dict size $arrivals] == 0} {
    error "no port register found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set farthest ""
set distance -1
dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $distance} {
        set distance [expr {abs($arrival - $mean)}]
        set farthest $name
    }
}
puts $channel [format "%-2s port registers %d, mean %.1f ps, farthest %.1f ps off (%s at %.1f ps)%s" \
                   $corner [dict size $arrivals] $mean $distance $farthest [dict get $arrivals $farthest] \
                   [expr {$distance > 30 ? ", over 30 ps" : ""}]]
close $channel
puts [exec cat $report_dir/${stage}_${corner}_clocks.txt]
