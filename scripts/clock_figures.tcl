proc fail {message} {
    puts "CLOCK FIGURES FAIL: $message"
    exit 1
}

# inputs
foreach variable {CHECK_DB SPEF_SS SPEF_TT SPEF_FF ACTIVITY SIGNOFF_TIMING} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        fail "no input for $variable"
    }
}
foreach corner {SS TT FF} {
    if {![file exists $::env(SIGNOFF_TIMING)/$corner/sta.tsv]} {
        fail "no sign-off timing table $::env(SIGNOFF_TIMING)/$corner/sta.tsv"
    }
}
if {![info exists ::env(CLOCK_REPORT)]} {
    fail "no report path, set CLOCK_REPORT"
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set library_dir $platform_dir/lib/NLDM
if {![file isdirectory $library_dir]} {
    fail "no libraries in $library_dir"
}
file mkdir [file dirname $::env(CLOCK_REPORT)]
set report [open $::env(CLOCK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
suppress_message STA 1212
say "database $::env(CHECK_DB)"

# slow, typical and fast libraries
define_corners ss tt ff
foreach corner {ss tt ff} {
    set suffix [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF AO OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*]] 0]
        }
    }

    # the macros have a typical view only, which serves every corner
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}

# parasitics before the constraints, since the port budgets refer to the register nearest the mean arrival
foreach corner {ss tt ff} {
    set spef $::env(SPEF_[string toupper $corner])
    read_spef -corner $corner $spef
    say "parasitics $corner: $spef"
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "port budget reference: $key"
}
say "session: analysis [sta::operating_condition_analysis_type], crpr enabled [sta::crpr_enabled], crpr mode [sta::crpr_mode]"

# sink classes
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

# the clock gate above a net, or "free" where the tree reaches the port without one
set gate_of_net [dict create]
proc gate_above {net} {
    global gate_of_net
    set key [$net getName]
    if {[dict exists $gate_of_net $key]} {
        return [dict get $gate_of_net $key]
    }
    set gate ""
    if {[llength [$net getBTerms]]} {
        set gate free
    }
    foreach iterm [$net getITerms] {
        if {$gate ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match ICG* [master_name $driver]]} {
            set gate [$driver getName]
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set gate [gate_above [$input getNet]]
                }
            }
        }
    }
    if {$gate eq ""} {
        fail "no driver above clock net $key"
    }
    dict set gate_of_net $key $gate
    return $gate
}

proc register_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return [gate_above [$iterm getNet]]
        }
    }
    fail "[$inst getName] has no clock pin"
}

set sinks [dict create free {} gated {} sram {} gate {}]
foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sinks sram $pin
    } elseif {[string match ICG* [master_name $inst]]} {
        dict lappend sinks gate $pin
    } elseif {[register_gate $inst] eq "free"} {
        dict lappend sinks free $pin
    } else {
        dict lappend sinks gated $pin
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [master_name $inst]]} {
        set pin [sta::find_pin [$inst getName]/CLK]
        if {[lsearch -exact [dict get $sinks gate] $pin] < 0} {
            dict lappend sinks gate $pin
        }
    }
}
if {![llength [dict get $sinks sram]] || ![llength [dict get $sinks gate]]} {
    fail "no SRAM clock pin or no clock gate found"
}

# hold buffers
# repair_timing -hold names its buffers hold<n>, and the ECO stage eco_hold_<round>_<n>
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(hold\d+|eco_hold_\d+_\d+)$} $name]} {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        dict set hold_buffers $output [list $name [master_name $inst]]
    }
}
if {![dict size $hold_buffers]} {
    fail "no hold buffer in the database"
}
set masters [dict create]
set on_clock 0
dict for {pin entry} $hold_buffers {
    dict incr masters [lindex $entry 1]
    if {[llength [get_property $pin clocks]]} {
        incr on_clock
    }
}
say "hold buffers: [dict size $hold_buffers], masters [join [lmap {master count} $masters {string cat "$master $count"}] {, }], on the clock network $on_clock"

proc seconds_to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc is_sync_first_stage {name} {
    return [regexp {sync\.stage\\?\[0\\?\]_reg$} $name]
}

# endpoint class of a hold path, by its start and end
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set end_name [get_full_name $end]
    if {[$end is_top_level_port]} {
        return [list [expr {[$start is_top_level_port] ? "port" : "register"}] others "output port" ""]
    }
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set end_pin [regsub {\[\d+\]$} [lindex [split $end_name /] end] {}]
    if {[$start is_top_level_port]} {
        set launch port
        set start_name [get_full_name $start]
        set branch ""
    } else {
        set launch register
        set start_name [get_full_name [$start instance]]
        set branch [expr {[register_gate [sta::sta_to_db_inst [$start instance]]] eq [register_gate $end_inst] ? "same" : "different"}]
    }
    if {[is_sync_first_stage [$end_inst getName]]} {
        return [list $launch sync "" $branch]
    }
    if {[[$end_inst getMaster] isBlock]} {
        return [list $launch [expr {$launch eq "register" ? "sram" : "others"}] "$launch to SRAM $end_pin" $branch]
    }
    if {[string match ICG* [master_name $end_inst]]} {
        return [list $launch others "clock gate enable" ""]
    }
    if {$launch eq "port"} {
        if {[string match key_data* $start_name]} {
            return [list port key_data "" ""]
        }
        return [list port ports [regsub {\[\d+\]$} $start_name {}] ""]
    }
    if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
        return [list register others "SRAM output to register" $branch]
    }
    if {$end_pin eq "SI"} {
        return [list register si "" $branch]
    }
    if {$end_pin eq "D"} {
        return [list register d "" $branch]
    }
    return [list register others "register to $end_pin" $branch]
}

# worst hold slack at a pin at one corner, in seconds, from the timer's own arrival tags
proc pin_hold_slack {pin corner} {
    set worst 1.0
    foreach edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
                set worst [expr {min($worst, [$path slack])}]
            }
        }
        $paths finish
    }
    return $worst
}

# each buffer takes the worst path through it at FF: first from every endpoint's worst path, then, where
# the timer shows a worse slack at the buffer than that path's, from a search through the buffer itself
get_property [lindex [dict keys $hold_buffers] 0] slack_min
set worst_path [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [$path_end slack]
    foreach pin [[$path_end path] pins] {
        if {[dict exists $hold_buffers $pin]
            && (![dict exists $worst_path $pin] || $slack < [lindex [dict get $worst_path $pin] 0])} {
            dict set worst_path $pin [list $slack $path_end]
        }
    }
}

# a later search frees these path ends, so each is read now
set classed [dict create]
dict for {pin entry} $worst_path {
    lassign $entry slack path_end
    if {![dict exists $classed $path_end]} {
        dict set classed $path_end [list {*}[path_class $path_end] [get_full_name [$path_end pin]]]
    }
    dict set worst_path $pin [list $slack [dict get $classed $path_end]]
}
set searched 0
set unconstrained 0
dict for {pin entry} $hold_buffers {
    set timer_slack [pin_hold_slack $pin ff]
    if {[dict exists $worst_path $pin] && [lindex [dict get $worst_path $pin] 0] <= $timer_slack + 1e-14} {
        continue
    }
    incr searched
    dict unset worst_path $pin
    foreach path_end [find_timing_paths -path_delay min -scenes ff -through $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {![dict exists $worst_path $pin] || $slack < [lindex [dict get $worst_path $pin] 0]} {
            dict set worst_path $pin [list $slack [list {*}[path_class $path_end] [get_full_name [$path_end pin]]]]
        }
    }
    if {![dict exists $worst_path $pin]} {
        incr unconstrained
    }
}
say "hold buffers placed from the endpoints' worst paths: [expr {[dict size $hold_buffers] - $searched}], by a search through the buffer: $searched, with no hold path: $unconstrained"

set classes {
    si       "register to register, scan input (SI)"
    d        "register to register, functional (D)"
    sram     "register to SRAM input"
    key_data "key_data to registers"
    ports    "ring_in_data, scan_in and other inputs to registers"
    sync     "synchroniser first stage"
    others   "others"
}
set counts [dict create]
set stages [dict create]
set branches [dict create same 0 different 0]
set endpoints [dict create]
set launches [dict create register 0 port 0 none 0]
set details [dict create]
dict for {pin entry} $hold_buffers {
    if {![dict exists $worst_path $pin]} {
        dict incr counts others
        dict incr details "no constrained hold path"
        dict incr launches none
        continue
    }
    lassign [lindex [dict get $worst_path $pin] 1] launch class detail branch endpoint
    dict incr counts $class
    dict incr stages "$class [expr {[string match eco_* [lindex [dict get $hold_buffers $pin] 0]] ? "eco" : "repair"}]"
    if {$branch ne ""} {
        dict incr branches $branch
    }
    dict incr launches $launch
    dict set endpoints $class $endpoint 1
    if {$detail ne ""} {
        dict incr details "$class: $detail"
    }
}
say ""
say "hold buffers by endpoint class, worst hold path through each at ff"
say [format "%-52s %8s %10s %8s %10s" class buffers endpoints hold<n> eco_hold_*]
foreach {class label} $classes {
    set figures {}
    foreach key [list $class "$class repair" "$class eco"] {
        lappend figures [expr {[dict exists $counts $key] ? [dict get $counts $key] : [dict exists $stages $key] ? [dict get $stages $key] : 0}]
    }
    lassign $figures buffers repaired eco
    set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
    say [format "%-52s %8d %10d %8d %10d" $label $buffers $ends $repaired $eco]
}
say [format "%-52s %8d" "total" [dict size $hold_buffers]]
say [format "%-52s %8d" "register-launched (registers and SRAM outputs)" [dict get $launches register]]
say [format "%-52s %8d" "port-launched" [dict get $launches port]]
say [format "register-launched buffers on paths between different branches of the tree: %d of %d" \
         [dict get $branches different] [expr {[dict get $branches different] + [dict get $branches same]}]]
foreach detail [lsort [dict keys $details]] {
    say [format "  %-50s %8d" $detail [dict get $details $detail]]
}

# worst port-launched and register-launched hold at ff, beside the sign-off's
foreach path_end [find_timing_paths -path_delay min -scenes ff -from [all_inputs] -group_path_count 1] {
    say [format "worst hold from a port at ff: %.2f ps at %s" [seconds_to_ps [$path_end slack]] [get_full_name [$path_end pin]]]
}

# common path pessimism
# registers of different branches of the tree and of the same branch, from the sign-off's own least hold slacks at ff
proc signoff_holds {corner} {
    set table [dict create]
    set channel [open $::env(SIGNOFF_TIMING)/$corner/sta.tsv]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] eq {slack min hold}} {
            lassign [lrange $fields 3 end] port slack endpoint startpoint
            dict set table $endpoint [list [expr {$slack * 1000.0}] $startpoint $port]
        }
    }
    close $channel
    if {![dict size $table]} {
        fail "no hold slack read from $::env(SIGNOFF_TIMING)/$corner/sta.tsv"
    }
    return $table
}
set signoff(ff) [signoff_holds FF]
set signoff(ss) [signoff_holds SS]
set signoff(tt) [signoff_holds TT]

set ranked [lsort -real -index 1 [lmap {endpoint entry} $signoff(ff) {list $endpoint [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]]
set chosen {}
set different 0
set same 0
foreach row $ranked {
    lassign $row endpoint slack startpoint port
    set end_pin [sta::find_pin $endpoint]
    set start_pin [sta::find_pin $startpoint]
    if {$port || $end_pin eq "NULL" || $start_pin eq "NULL" || [$start_pin is_top_level_port]} {
        continue
    }
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    set start_inst [sta::sta_to_db_inst [$start_pin instance]]
    if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock] || $end_inst eq $start_inst} {
        continue
    }
    set launch_gate [register_gate $start_inst]
    set capture_gate [register_gate $end_inst]
    if {$launch_gate ne $capture_gate && $different < 3} {
        incr different
        lappend chosen [list $endpoint $start_pin $launch_gate $capture_gate]
    } elseif {$launch_gate eq $capture_gate && $same < 2} {
        incr same
        lappend chosen [list $endpoint $start_pin $launch_gate $capture_gate]
    }
    if {$different == 3 && $same == 2} {
        break
    }
}
if {[llength $chosen] != 5} {
    fail "found [llength $chosen] of the 5 register to register hold paths to compare"
}

proc hold_between {start_pin endpoint corner} {
    set ends [find_timing_paths -path_delay min -scenes $corner -from [$start_pin instance] -to [sta::find_pin $endpoint]]
    if {![llength $ends]} {
        fail "no hold path from [get_full_name $start_pin] to $endpoint at $corner"
    }
    return [seconds_to_ps [[lindex $ends 0] slack]]
}

set session_slack [dict create]
foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    foreach row $chosen {
        lassign $row endpoint start_pin
        foreach corner {ff ss tt} {
            dict set session_slack $crpr $endpoint $corner [hold_between $start_pin $endpoint $corner]
        }
    }
}
sta::set_crpr_enabled 1

say ""
say "hold slack of named paths (ps): this session with common path pessimism removed (crpr on) and kept (off), and the sign-off's"
say [format "%-48s %-40s %-4s %-6s %8s %8s %8s %8s %8s" endpoint startpoint tree corner sign-off "crpr on" "crpr off" "on - so" "on - off"]
foreach row $chosen {
    lassign $row endpoint start_pin launch_gate capture_gate
    set tree [expr {$launch_gate eq $capture_gate ? "same" : "diff"}]
    foreach corner {ff ss tt} {
        set own [dict get $session_slack 1 $endpoint $corner]
        set kept [dict get $session_slack 0 $endpoint $corner]
        set reference [dict get $signoff($corner) $endpoint]
        lassign $reference theirs their_start
        set note [expr {[sta::find_pin $their_start] eq $start_pin ? "" : " (sign-off worst path from $their_start)"}]
        say [format "%-48s %-40s %-4s %-6s %8.2f %8.2f %8.2f %8.2f %8.2f%s" $endpoint [get_full_name $start_pin] $tree $corner \
                 $theirs $own $kept [expr {$own - $theirs}] [expr {$own - $kept}] $note]
    }
    say "    launch under $launch_gate, capture under $capture_gate"
}

# clock network power at tt
# the activity file sets the workload's activity on every pin and port, as the sign-off's power session sources it
namespace eval ::so {}
source $::env(ACTIVITY)
if {![array exists ::so::activity] || ![array size ::so::activity]} {
    fail "no activity read from $::env(ACTIVITY)"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {input\s+(\d+)} $annotation -> annotated]} {
    fail "cannot read report_activity_annotation"
}
sta::redirect_string_begin
report_power -scene tt
set power [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> clock_internal clock_switching clock_leakage clock_total]
    || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total]} {
    fail "cannot read report_power"
}
set origins [dict create]
foreach pin [concat [dict get $sinks free] [dict get $sinks gated] [dict get $sinks sram] [dict get $sinks gate]] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
say ""
say "power at tt, workload activity from $::env(ACTIVITY): $annotated pins and ports set, $unannotated left"
say "clock sink pins by activity origin: [join [lmap {origin count} $origins {string cat "$origin $count"}] {, }]"
say [string trimright $power]
say [format "clock network %.3f mW (internal %.3f, switching %.3f, leakage %.4f), total %.3f mW" \
         [expr {$clock_total * 1e3}] [expr {$clock_internal * 1e3}] [expr {$clock_switching * 1e3}] \
         [expr {$clock_leakage * 1e3}] [expr {$total * 1e3}]]

# insertion without derates, which belong to the timing checks and not to the tree
unset_timing_derate

# rising clock at a sink, from the clock's edge at the source, in ps
proc latency {pin corner} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name edge]
            && $scene eq $corner && $name eq "clk"} {
            set source [[sta::find_clock clk] time [expr {$edge eq "^" ? "rise" : "fall"}]]
            set found [seconds_to_ps [expr {[$path arrival] - $source}]]
        }
    }
    $paths finish
    return $found
}

sta::find_timing 1
say ""
say "clk insertion (ps), derates off"
say [format "%-22s %-3s %6s %8s %8s %8s %8s" sinks corner count min mean max skew]
foreach {class label} {all "all sinks" free "free registers" gated "gated registers" sram "SRAM clk pins" gate "clock gate CLK pins"} {
    set pins [expr {$class eq "all" ? [concat {*}[lmap key {free gated sram} {dict get $sinks $key}]] : [dict get $sinks $class]}]
    foreach corner {ss tt ff} {
        set latencies {}
        foreach pin $pins {
            set arrival [latency $pin $corner]
            if {$arrival eq ""} {
                fail "no clk arrival at [get_full_name $pin] at $corner"
            }
            lappend latencies $arrival
        }
        set minimum [tcl::mathfunc::min {*}$latencies]
        set maximum [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        say [format "%-22s %-3s %6d %8.1f %8.1f %8.1f %8.1f" $label $corner [llength $latencies] $minimum $mean $maximum \
                 [expr {$maximum - $minimum}]]
    }
}

close $report
puts "CLOCK FIGURES PASS: report in $::env(CLOCK_REPORT)"
