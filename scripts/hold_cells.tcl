proc fail {message} {
    puts "HOLD CELLS FAIL: $message"
    exit 1
}

# inputs
foreach variable {CHECK_DB CHECK_SPEF CHECK_SDC PLATFORM_DIR} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        fail "no input for $variable"
    }
}
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {SS TT FF}} {
    fail "CHECK_CORNER must be SS, TT or FF"
}
if {![info exists ::env(HOLD_REPORT)]} {
    fail "no report path, set HOLD_REPORT"
}
set earlier_dbs [expr {[info exists ::env(EARLIER_DBS)] ? $::env(EARLIER_DBS) : ""}]
foreach file $earlier_dbs {
    if {![file exists $file]} {
        fail "no earlier database $file"
    }
}
set need_stages [expr {[info exists ::env(NEED_STAGES)] ? $::env(NEED_STAGES) : ""}]
foreach stage $need_stages {
    if {$stage ni [lmap file $earlier_dbs {file rootname [file tail $file]}]} {
        fail "NEED_STAGES names $stage, which is not in EARLIER_DBS"
    }
}
set corner $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir [file dirname $::env(HOLD_REPORT)]
set report [open $::env(HOLD_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc seconds_to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# one corner alone, read as the sign-off reads it, since a second corner moves the SDC's reference register
suppress_message STA 1212
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        if {![llength $files]} {
            fail "no $group ${vt}VT library at $corner in $platform_dir"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
say "database $::env(CHECK_DB)"

proc read_parasitics {spef} {
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail "$spef: $message"
    }
    if {[regexp -line {^.*\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $log line]} {
        fail "$spef: $line"
    }
}

# parasitics before the constraints, whose port budgets take the mean clock arrival, and again after them,
# since a net reduced for that arrival keeps its model through later loads
read_parasitics $::env(CHECK_SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set log [utl::teeStringEnd]
if {$failed} {
    fail "$::env(CHECK_SDC): $message"
}
if {[regexp -line {^.*\[WARNING STA-\d+\].*$} $log line]} {
    fail "$::env(CHECK_SDC) is not clean: $line"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(CHECK_SPEF)
say "parasitics $::env(CHECK_SPEF), corner $corner, constraints $::env(CHECK_SDC)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "port budget reference: $key"
}

# a path's points from the timer's own report: pin names with their arrivals, and the clock network
# delays of launch and capture; the report is in ps
proc report_points {arguments} {
    sta::redirect_string_begin
    report_checks {*}$arguments -format full -digits 3
    set text [sta::redirect_string_end]
    set points {}
    set clocks {}
    set data 1
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay arrival]} {
            lappend clocks $delay
        } elseif {[regexp {data arrival time} $line]} {
            set data 0
        } elseif {$data && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay arrival pin]} {
            lappend points $pin $arrival
        }
    }
    if {![llength $points]} {
        fail "no path in the report of report_checks $arguments"
    }
    return [list $points $clocks]
}

set worst_count [expr {[info exists ::env(WORST_PATHS)] ? $::env(WORST_PATHS) : 10}]
foreach {side label} {max setup min hold} {
    say ""
    say "worst $label paths at $corner, $::env(CHECK_SDC), one a path: startpoint, endpoint, slack, launch and capture clock arrival in ps"
    set ends [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $label path"
    }
    # each report frees the search's path ends, so they are read first
    set ranked [lsort -real -index 0 [lmap path_end $ends {
        list [$path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]
    }]]
    foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
        lassign $entry slack start end
        lassign [report_points [list -path_delay $side -from $start -to $end]] points clocks
        lassign [concat $clocks - -] launch capture
        say [format "  %-48s %-52s %9.2f %9s %9s" $start $end [seconds_to_ps $slack] $launch $capture]
    }
}

# worst paths alone, for a mode whose hold cells are counted in another session
if {[info exists ::env(PATHS_ONLY)] && $::env(PATHS_ONLY)} {
    close $report
    puts "HOLD CELLS PASS: worst paths only, report in $::env(HOLD_REPORT)"
    exit 0
}
if {![llength $earlier_dbs]} {
    fail "no input for EARLIER_DBS"
}

# hold cells
# repair_timing -hold names its buffers hold<n> and the ECO stage eco_hold_<round>_<n>; a delay cell
# counts whatever its name, since only hold repair may place one
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

set hold_cells [dict create]
set pin_cell [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [master_name $inst]
    set named [regexp {^(hold\d+|eco_hold_\S+)$} $name]
    set delay_cell [regexp {^HB[1-4]xp67} $master]
    if {!$named && !$delay_cell} {
        continue
    }
    if {![regexp {^(BUFx\d+\w*|HB[1-4]xp67)_ASAP7} $master]} {
        fail "$name is a $master, neither a buffer nor a delay cell"
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || "NULL" in [concat $inputs $outputs]} {
        fail "$name ($master) has not one input and one output in the timer"
    }
    dict set hold_cells $name [dict create master $master input $inputs output $outputs \
                                   area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]]
    dict set pin_cell [get_full_name $outputs] $name
}
if {![dict size $hold_cells]} {
    fail "no hold cell in the database"
}
set dbu [$block getDbUnitsPerMicron]
say "hold cells: [dict size $hold_cells]"

# stage of each cell, by the first earlier database that holds an instance of its name
proc stage_label {stage} {
    if {$stage eq "5_1_tree"} {
        return "before the tree stage's repair"
    }
    if {$stage eq "5_cts"} {
        return "tree stage"
    }
    if {$stage eq "6_1_global_route"} {
        return "global route"
    }
    if {$stage eq "6_2_route"} {
        return "detailed route"
    }
    if {[regexp {^6_3_eco_(\d+)$} $stage -> round]} {
        return "ECO round $round"
    }
    return $stage
}

proc column_label {stage} {
    return [string map {5_1_tree before 5_cts tree 6_1_global_route global 6_2_route route 6_3_eco_ eco_} $stage]
}

set stages {}
set open [dict keys $hold_cells]
foreach file $earlier_dbs {
    set stage [file rootname [file tail $file]]
    lappend stages $stage
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $file} message]} {
        fail "$file: $message"
    }
    set earlier [[$database getChip] getBlock]
    set held 0
    foreach inst [$earlier getInsts] {
        if {[regexp {^(hold\d+|eco_hold_\S+)$} [$inst getName]] || [regexp {^HB[1-4]xp67} [master_name $inst]]} {
            incr held
        }
    }
    set still_open {}
    set found 0
    foreach name $open {
        if {[$earlier findInst $name] ne "NULL"} {
            dict set hold_cells $name stage $stage
            incr found
        } else {
            lappend still_open $name
        }
    }
    set open $still_open
    say [format "  %-20s %-32s hold cells held %5d, first held here %5d" $stage "([stage_label $stage])" $held $found]
    odb::dbDatabase_destroy $database
}
set final_stage [file rootname [file tail $::env(CHECK_DB)]]
foreach name $open {
    dict set hold_cells $name stage $final_stage
}
if {[llength $open]} {
    lappend stages $final_stage
    say [format "  %-20s %-32s first held here %5d" $final_stage "(none of the earlier ones)" [llength $open]]
}

# SRAM input pins by function, from the macros' own pin names
set sram_groups [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set bus [regsub {\[\d+\]$} [$mterm getName] {}]
            if {$bus eq "clk"} {
                continue
            }
            switch -regexp -- $bus {
                {^wd_} {set group write_data}
                {^addr_} {set group address}
                {^ce_} {set group chip_enable}
                {^we_} {set group write_enable}
                default {fail "[$master getName] input $bus is none of write data, address, chip or write enable"}
            }
            dict set sram_groups $bus $group
        }
    }
}
if {![dict size $sram_groups]} {
    fail "no SRAM input pin found"
}
say "SRAM input pins: [join [lmap {bus group} $sram_groups {string cat "$bus $group"}] {, }]"

proc is_sync_first_stage {name} {
    return [regexp {sync\.stage\\?\[0\\?\]_reg$} $name]
}

# endpoint class of a hold path, by its start and end
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set end_name [get_full_name $end]
    if {[$end is_top_level_port]} {
        return [list [expr {[$start is_top_level_port] ? "port" : "register"}] others "output port"]
    }
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set end_pin [regsub {\[\d+\]$} [lindex [split $end_name /] end] {}]
    set launch [expr {[$start is_top_level_port] ? "port" : "register"}]
    set start_name [get_full_name [expr {$launch eq "port" ? $start : [$start instance]}]]
    if {[is_sync_first_stage [$end_inst getName]]} {
        return [list $launch sync ""]
    }
    if {[[$end_inst getMaster] isBlock]} {
        if {$launch eq "port"} {
            return [list port others "port to SRAM $end_pin"]
        }
        if {![dict exists $::sram_groups $end_pin]} {
            fail "SRAM pin $end_name is not among the macros' input pins"
        }
        return [list register sram_[dict get $::sram_groups $end_pin] ""]
    }
    if {[string match ICG* [master_name $end_inst]]} {
        return [list $launch others "clock gate enable"]
    }
    if {$launch eq "port"} {
        if {[string match key_data* $start_name]} {
            return [list port key_data ""]
        }
        return [list port ports [regsub {\[\d+\]$} $start_name {}]]
    }
    if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
        return [list register others "SRAM output to register"]
    }
    if {$end_pin eq "SI"} {
        return [list register si ""]
    }
    if {$end_pin eq "D"} {
        return [list register d ""]
    }
    return [list register others "register to $end_pin"]
}

# worst hold slack through a pin, in seconds, from the timer's own arrival tags
proc pin_hold_slack {pin} {
    set worst 1.0
    foreach edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
        while {[$paths has_next]} {
            set worst [expr {min($worst, [[$paths next] slack])}]
        }
        $paths finish
    }
    return $worst
}

# hold cells on a path
proc path_cells {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $::pin_cell $name]} {
            lappend found [dict get $::pin_cell $name]
        }
    }
    return $found
}

# the delay that each hold cell adds on the worst hold path through a pin to an endpoint, in seconds: the
# report folds each input pin into the output's line, so this is the cell's delay with the wire into it
proc cell_delays {through endpoint} {
    set points [lindex [report_points [list -path_delay min -through $through -to $endpoint]] 0]
    set found {}
    for {set index 2} {$index < [llength $points]} {incr index 2} {
        set pin [lindex $points $index]
        if {[dict exists $::pin_cell $pin]} {
            set delay [expr {[lindex $points [expr {$index + 1}]] - [lindex $points [expr {$index - 1}]]}]
            lappend found [dict get $::pin_cell $pin] [expr {$delay * 1e-12}]
        }
    }
    if {![llength $found]} {
        fail "no hold cell on the reported path through $through to $endpoint"
    }
    return $found
}

# each cell takes the worst hold path through it: first from every endpoint's worst path, then, where
# the timer shows a worse slack at the cell than that path's, from a search through the cell itself
set worst_path [dict create]
set endpoint_paths [dict create]
set endpoint_count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    incr endpoint_count
    set cells [path_cells $path_end]
    if {![llength $cells]} {
        continue
    }
    set slack [$path_end slack]
    set endpoint [get_full_name [$path_end pin]]
    set class [path_class $path_end]
    dict set endpoint_paths $endpoint [list $slack $cells $class]
    foreach name $cells {
        if {![dict exists $worst_path $name] || $slack < [lindex [dict get $worst_path $name] 0]} {
            dict set worst_path $name [list $slack $class $endpoint]
        }
    }
}
if {!$endpoint_count} {
    fail "no hold path in the session"
}
set searched 0
set unconstrained 0
set searched_paths [dict create]
dict for {name cell} $hold_cells {
    set timer_slack [pin_hold_slack [dict get $cell output]]
    if {[dict exists $worst_path $name] && [lindex [dict get $worst_path $name] 0] <= $timer_slack + 1e-14} {
        continue
    }
    incr searched
    dict unset worst_path $name
    foreach path_end [find_timing_paths -path_delay min -through [dict get $cell output] -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {![dict exists $worst_path $name] || $slack < [lindex [dict get $worst_path $name] 0]} {
            set endpoint [get_full_name [$path_end pin]]
            set class [path_class $path_end]
            dict set worst_path $name [list $slack $class $endpoint]
            dict set searched_paths $name [list $slack [path_cells $path_end] $class $endpoint]
        }
    }
    if {![dict exists $worst_path $name]} {
        incr unconstrained
    }
}
say "hold endpoints $endpoint_count, hold cells placed from the endpoints' worst paths [expr {[dict size $hold_cells] - $searched}], by a search through the cell $searched, with no hold path $unconstrained"

# hold cells by endpoint class and stage
set classes {
    si                 "register to register, scan input (SI)"
    d                  "register to register, functional (D)"
    sram_write_data    "register to SRAM write data"
    sram_address       "register to SRAM address"
    sram_chip_enable   "register to SRAM chip enable"
    sram_write_enable  "register to SRAM write enable"
    key_data           "key_data to registers"
    ports              "other inputs to registers"
    sync               "synchroniser first stage"
    others             "others"
}
set counts [dict create]
set endpoints [dict create]
set launches [dict create register 0 port 0 none 0]
set details [dict create]
dict for {name cell} $hold_cells {
    set stage [dict get $cell stage]
    if {![dict exists $worst_path $name]} {
        dict incr counts "others"
        dict incr counts "others $stage"
        dict incr details "others: no constrained hold path"
        dict incr launches none
        continue
    }
    lassign [dict get $worst_path $name] slack class endpoint
    lassign $class launch class detail
    dict incr counts $class
    dict incr counts "$class $stage"
    dict incr launches $launch
    dict set endpoints $class $endpoint 1
    if {$detail ne ""} {
        dict incr details "$class: $detail"
    }
}
proc count {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

say ""
say "hold cells by endpoint class, worst hold path through each at $corner, cells and endpoints, then cells by the stage that inserted them"
set header [format "%-40s %6s %9s" class cells endpoints]
foreach stage $stages {
    append header [format " %8s" [column_label $stage]]
}
say $header
foreach {class label} $classes {
    set line [format "%-40s %6d %9d" $label [count $counts $class] \
                  [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]]
    foreach stage $stages {
        append line [format " %8d" [count $counts "$class $stage"]]
    }
    say $line
}
set line [format "%-40s %6d %9s" total [dict size $hold_cells] ""]
foreach stage $stages {
    append line [format " %8d" [llength [lmap {name cell} $hold_cells {if {[dict get $cell stage] ne $stage} continue; set name}]]]
}
say $line
say [format "%-40s %6d" "register-launched" [dict get $launches register]]
say [format "%-40s %6d" "port-launched" [dict get $launches port]]
foreach detail [lsort [dict keys $details]] {
    say [format "  %-50s %6d" $detail [dict get $details $detail]]
}

# hold cells by stage and master
say ""
say "hold cells by stage and cell type, area in um2"
say [format "%-20s %-32s %-24s %6s %10s" stage "" master cells area]
set total_area 0.0
foreach stage $stages {
    set masters [dict create]
    set areas [dict create]
    dict for {name cell} $hold_cells {
        if {[dict get $cell stage] eq $stage} {
            dict incr masters [dict get $cell master]
            dict set areas [dict get $cell master] [expr {[count $areas [dict get $cell master]] + [dict get $cell area]}]
        }
    }
    if {![dict size $masters]} {
        say [format "%-20s %-32s %-24s %6d %10.3f" $stage "([stage_label $stage])" - 0 0.0]
    }
    foreach master [lsort [dict keys $masters]] {
        set area [expr {[dict get $areas $master] / double($dbu * $dbu)}]
        set total_area [expr {$total_area + $area}]
        say [format "%-20s %-32s %-24s %6d %10.3f" $stage "([stage_label $stage])" $master [dict get $masters $master] $area]
    }
}
say [format "%-20s %-32s %-24s %6d %10.3f" total "" "" [dict size $hold_cells] $total_area]

# routed need of the named stages' cells
# an estimate from the routed path: the wire that a removed cell drives stands for the merged wire, and
# the lighter load that the removal would leave is not counted
if {[llength $need_stages]} {
    set need_floor 5.5
    say ""
    say "routed need of the cells of [join $need_stages {, }] at $corner, floor $need_floor ps"
    proc need_delays {cells endpoint} {
        set own [dict create]
        foreach name $cells {
            if {[dict get $::hold_cells $name stage] in $::need_stages} {
                foreach {cell delay} [cell_delays [get_full_name [dict get $::hold_cells $name output]] $endpoint] {
                    if {[dict get $::hold_cells $cell stage] in $::need_stages} {
                        dict set own $cell $delay
                    }
                }
                break
            }
        }
        return $own
    }

    set records [dict create]
    dict for {endpoint entry} $endpoint_paths {
        lassign $entry slack cells class
        set own [need_delays $cells $endpoint]
        if {[dict size $own]} {
            dict set records "endpoint $endpoint" [list $slack $own [lindex $class 1]]
        }
    }
    set through_search 0
    dict for {name entry} $searched_paths {
        lassign $entry slack cells class endpoint
        if {[dict get $hold_cells $name stage] ni $need_stages} {
            continue
        }
        incr through_search
        dict set records "through $name to $endpoint" [list $slack [need_delays [list $name] $endpoint] [lindex $class 1]]
    }
    set need_cells [lmap {name cell} $hold_cells {if {[dict get $cell stage] ni $need_stages} continue; set name}]

    # a cell may go where every path that holds it stays above the floor, taking each path's smallest delays first
    set removable [dict create]
    set kept [dict create]
    set summary [dict create]
    dict for {key entry} $records {
        lassign $entry slack own class
        set without [expr {$slack - [tcl::mathop::+ 0.0 {*}[dict values $own]]}]
        set left $slack
        foreach {name delay} [lsort -stride 2 -index 1 -real $own] {
            if {[seconds_to_ps [expr {$left - $delay}]] >= $need_floor} {
                set left [expr {$left - $delay}]
                if {![dict exists $kept $name]} {
                    dict set removable $name 1
                }
            } else {
                dict set kept $name 1
                dict unset removable $name
            }
        }
        if {[string match "endpoint *" $key]} {
            foreach group [list all $class] {
                dict incr summary "$group endpoints"
                dict set summary "$group cells" [expr {[count $summary "$group cells"] + [dict size $own]}]
                if {[seconds_to_ps $without] < $need_floor} {
                    dict incr summary "$group under floor"
                }
                if {$without < 0} {
                    dict incr summary "$group under zero"
                }
                if {![dict exists $summary "$group worst"] || $without < [dict get $summary "$group worst"]} {
                    dict set summary "$group worst" $without
                }
            }
        }
    }
    set placed [dict create]
    foreach name $need_cells {
        if {![dict exists $worst_path $name]} {
            continue
        }
        foreach key [dict keys $records] {
            if {[dict exists [lindex [dict get $records $key] 1] $name]} {
                dict set placed $name 1
                break
            }
        }
    }
    say "cells of these stages [llength $need_cells], on the paths below [dict size $placed], on paths searched through the cell $through_search"
    say [format "%-40s %9s %6s %14s %14s %12s" class endpoints cells "under floor" "under 0 ps" "worst ps"]
    foreach {class label} [list all "all endpoints" {*}$classes] {
        if {![count $summary "$class endpoints"]} {
            continue
        }
        say [format "%-40s %9d %6d %14d %14d %12.2f" $label [count $summary "$class endpoints"] [count $summary "$class cells"] \
                 [count $summary "$class under floor"] [count $summary "$class under zero"] \
                 [seconds_to_ps [dict get $summary "$class worst"]]]
    }
    set removable_by_stage [dict create]
    foreach name [dict keys $removable] {
        dict incr removable_by_stage [dict get $hold_cells $name stage]
    }
    say "cells whose removal keeps every path through them at or above $need_floor ps: [dict size $removable] of [dict size $placed]\
         ([join [lmap {stage number} $removable_by_stage {string cat "$stage $number"}] {, }])"
    say "cells still needed: [expr {[dict size $placed] - [dict size $removable]}]"
    set ranked [lsort -real -index 1 [lmap {key entry} $records {
        if {![string match "endpoint *" $key]} continue
        list [string range $key 9 end] [expr {[lindex $entry 0] - [tcl::mathop::+ 0.0 {*}[dict values [lindex $entry 1]]]}] \
            [lindex $entry 0] [dict size [lindex $entry 1]]
    }]]
    say "least slack without these cells:"
    foreach row [lrange $ranked 0 9] {
        lassign $row endpoint without slack cells
        say [format "  %-56s slack %8.2f ps, %2d cells, without them %8.2f ps" $endpoint [seconds_to_ps $slack] $cells [seconds_to_ps $without]]
    }
}

close $report
puts "HOLD CELLS PASS: report in $::env(HOLD_REPORT)"
