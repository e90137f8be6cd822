source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl

# each round is a session of its own, since extraction drops the router's patches from the database in memory
set round $::env(ECO_ROUND)
set input [expr {$round == 0 ? "6_2_route" : "6_3_eco_[expr {$round - 1}]"}]
foreach file [list $build_dir/$input.odb $build_dir/$input.spef] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
read_db $build_dir/$input.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# both corners from the routed database's extraction, read before the constraints, whose port budgets take the
# mean clock arrival, and again after them, since a net reduced for that arrival keeps its model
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
read_routed_parasitics $build_dir/$input.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_routed_parasitics $build_dir/$input.spef
report_stage 6_3_eco_${round}_before

# hold under 5.5 ps at any corner is mended, half a picosecond above release 1.0's sign-off margin of 5.02 ps,
# which no later layout may fall below; the reports at SS, TT and FF read one corner a session, as the sign-off
# does, so paths from input ports need no floor of their own
set hold_floor 5.5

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

# Slew and clock pin repair in round 0, then the tree balance and setup repair in rounds 0 and 1, before any
# hold repair. Round 1 balances again on round 0's routed tree, since an SRAM leaf, whose long wire scales
# less from SS to FF than a cell does, stayed early at FF after one step (183.8 ps against a window from
# 188.4 ps).
set balance_rounds 2
if {$round < $balance_rounds} {
    if {$round == 0} {
        # long routed nets: one buffer with 113 loads reached 364 ps at SS against the 320 ps limit
        repair_design -slew_margin 10 -cap_margin 10

        # clock pins over 55 ps at SS, which reach the 60 ps limit at TT: the driving buffer is upsized, by two sizes
        # for an SRAM, whose pin sits at the end of a long wire
        set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
        set upsized {}
        foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
            if {[get_property $pin slew_max] <= 55} {
                continue
            }
            set sink [sta::sta_to_db_pin $pin]
            set driver NULL
            foreach iterm [[$sink getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [lsearch -exact $upsized $driver] >= 0} {
                continue
            }
            set index [lsearch -exact $sizes [[$driver getMaster] getName]]
            if {$index < 0} {
                puts "eco: [get_full_name $pin] at [get_property $pin slew_max] ps, driven by [[$driver getMaster] getName]"
                continue
            }
            set step [expr {[[[$sink getInst] getMaster] isBlock] ? 2 : 1}]
            set master [lindex $sizes [expr {min($index + $step, [llength $sizes] - 1)}]]
            $driver swapMaster [[ord::get_db] findMaster $master]
            lappend upsized $driver
        }
        puts "eco: [llength $upsized] clock buffers upsized"
    }

    # Setup slack of the paths that each clk sink launches, read with the derates on before the balance takes
    # them off. A delay buffer ahead of a branch makes every path launched below it later by its derated delay.
    set launch_slack [dict create]
    foreach pin [all_registers -clock_pins -clock clk] {
        set worst 1e9
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack eq "INF"} {
                continue
            }
            if {![string is double -strict $slack]} {
                error "[get_full_name $output]: setup slack '$slack' unparsed"
            }
            set worst [expr {min($worst, $slack)}]
        }
        dict set launch_slack [get_full_name $pin] $worst
    }

    # clk sink balance: every clk sink is measured without derates, as the clock tree check measures it
    set derates [regexp -all -inline -line {^set_timing_derate .*$} [exec cat $::env(SDC_FUNC)]]
    if {[llength $derates] == 0} {
        error "$::env(SDC_FUNC) holds no set_timing_derate line to restore"
    }
    unset_timing_derate

    # rising clk arrival at a pin, {slow ps fast ps}; the path iterator reads stored arrivals, so the timing is
    # brought up to date after each change first
    proc clock_arrivals {pin} {
        sta::find_timing
        set found [dict create]
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (slow|fast) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} {
                dict set found $scene [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
        if {[dict size $found] != 2} {
            error "no clk arrival at [get_full_name $pin] at both corners"
        }
        return $found
    }

    proc median {values} {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        set middle [expr {$count / 2}]
        return [expr {$count % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    }

    proc skew_line {label arrivals} {
        set line "eco: clk skew $label"
        foreach scene {slow fast} {
            set values [lmap {name times} $arrivals {dict get $times $scene}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            append line [format ", %s %.1f to %.1f ps (%.1f ps)" $scene $low $high [expr {$high - $low}]]
        }
        return $line
    }

    # port registers of clk, which the sign-off holds within 30 ps of their mean
    set port_pins [dict create]
    proc add_port_registers {path_ends} {
        global port_pins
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
                dict set port_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    add_port_registers [find_timing_paths -to [get_ports {result_* key_ready}] -scenes slow -group_path_count 1000 \
                            -endpoint_path_count 1]
    add_port_registers [find_timing_paths -from [get_ports key_*] -scenes slow -group_path_count 10000 \
                            -endpoint_path_count 1 -unique_paths_to_endpoint]

    proc port_line {label arrivals} {
        global port_pins
        set line "eco: port registers $label"
        foreach scene {slow fast} {
            set values [lmap name [dict keys $port_pins] {dict get $arrivals $name $scene}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set off [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
            append line [format ", %s mean %.1f ps, farthest %.1f ps off%s" $scene $mean $off [expr {$off > 30 ? " (over 30)" : ""}]]
        }
        return $line
    }

    # sinks by their clock pin
    set arrivals [dict create]
    set sink_names [dict create]
    foreach pin [all_registers -clock_pins -clock clk] {
        set name [get_full_name $pin]
        dict set sink_names [sta::sta_to_db_pin $pin] $name
        dict set arrivals $name [clock_arrivals $pin]
    }
    if {[dict size $port_pins] == 0} {
        error "no port register of clk found"
    }
    foreach name [dict keys $port_pins] {
        if {![dict exists $arrivals $name]} {
            error "port register $name is no clk sink"
        }
    }
    set before_line [skew_line before $arrivals]
    set before_ports [port_line before $arrivals]
    puts $before_line
    puts $before_ports

    # Routing moves whole branches against each other, since the tree stage estimates every clock wire on M5.
    # A branch with a sink before the window that ends at the latest sink gets BUFx2 delay buffers at its
    # input, as many as keep its own latest sink inside that window at both corners. Its children are then
    # judged with that delay added, since a branch whose sinks spread wider than one step (a macro feed with
    # its SRAM leaves and deeper banks) keeps early children after it. A branch that takes no delay is split
    # into its children the same way. A leaf is never split, so no register gets a stage of its own. The
    # window is 28 ps in round 0 and 25 ps in round 1, whose routing is the last to touch the tree: routing
    # round 1's delay buffers with a 28 ps window moved the latest sinks 1.2 ps later at SS and FF and left
    # 30.2 ps of skew at FF.
    set width [expr {$round == 0 ? 28 : 25}]

    # a BUFx2's delay into a light load is 19 ps at SS and 11 ps at FF; the steps allow for heavier loads
    set delay_step(slow) 23
    set delay_step(fast) 13

    # A branch takes no more delay buffers than the setup slack of the paths it launches allows, with the 5%
    # late derate and 5 ps to spare, since the new buffers' nets are timed on estimates until they are routed.
    set setup_spare 5
    foreach scene {slow fast} {
        set top($scene) [tcl::mathfunc::max {*}[lmap {name times} $arrivals {dict get $times $scene}]]
    }
    puts [format "eco: clk windows, slow %.1f to %.1f ps, fast %.1f to %.1f ps" [expr {$top(slow) - $width}] $top(slow) \
              [expr {$top(fast) - $width}] $top(fast)]

    proc clock_input {inst} {
        return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    proc clock_output {inst} {
        return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    }

    # sink names below a tree node, and the tree nodes that it drives
    proc below {inst} {
        global sink_names
        set sinks {}
        set nodes {}
        set net [[clock_output $inst] getNet]
        if {$net eq "NULL"} {
            return [list $sinks $nodes]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $sink_names $iterm]} {
                lappend sinks [dict get $sink_names $iterm]
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {([string match BUF* $master] || [string match ICG* $master]) && [clock_input $load] eq $iterm} {
                lappend nodes $load
                lassign [below $load] more deeper
                lappend sinks {*}$more
            }
        }
        return [list $sinks $nodes]
    }

    set delay_buffers 0
    proc balance {inst} {
        global arrivals top width delay_step delay_buffers block round launch_slack setup_spare
        lassign [below $inst] sinks nodes
        if {[llength $sinks] == 0} {
            return
        }
        foreach scene {slow fast} {
            set times [lmap name $sinks {dict get $arrivals $name $scene}]
            set earliest($scene) [tcl::mathfunc::min {*}$times]
            set latest($scene) [tcl::mathfunc::max {*}$times]
        }
        if {$earliest(slow) >= $top(slow) - $width && $earliest(fast) >= $top(fast) - $width} {
            return
        }
        set count 0
        while {$count < 3 && $latest(slow) + ($count + 1) * $delay_step(slow) <= $top(slow)
               && $latest(fast) + ($count + 1) * $delay_step(fast) <= $top(fast)} {
            incr count
        }
        set slack [tcl::mathfunc::min {*}[lmap name $sinks {dict get $launch_slack $name}]]
        set allowed $count
        while {$allowed > 0 && $slack - 1.05 * $allowed * $delay_step(slow) < $setup_spare} {
            incr allowed -1
        }
        if {$allowed < $count} {
            puts [format "eco: %s takes %d of %d delay buffers, launch setup slack %.1f ps" [$inst getName] $allowed \
                      $count $slack]
            set count $allowed
        }
        if {$count > 0} {
            set pin [clock_input $inst]
            for {set index 0} {$index < $count} {incr index} {
                set name eco_clock_delay_${round}_$delay_buffers
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
                set net [odb::dbNet_create $block ${name}_net]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$pin getNet]
                [$buffer findITerm Y] connect $net
                $pin disconnect
                $pin connect $net
                $buffer setLocation {*}[$inst getLocation]
                $buffer setPlacementStatus PLACED
                incr delay_buffers
            }
            foreach name $sinks {
                foreach scene {slow fast} {
                    dict set arrivals $name $scene [expr {[dict get $arrivals $name $scene] + $count * $delay_step($scene)}]
                }
                dict set launch_slack $name [expr {[dict get $launch_slack $name] - 1.05 * $count * $delay_step(slow)}]
            }
            puts [format "eco: %d delay buffers ahead of %s, %d sinks from slow %.1f to %.1f, fast %.1f to %.1f ps" $count \
                      [$inst getName] [llength $sinks] $earliest(slow) $latest(slow) $earliest(fast) $latest(fast)]
        }
        foreach node $nodes {
            balance $node
        }
    }
    set measured $arrivals
    foreach iterm [[$block findNet clk] getITerms] {
        if {[$iterm isInputSignal]} {
            balance [$iterm getInst]
        }
    }
    puts "eco: $delay_buffers clock delay buffers"
    puts $before_line
    puts [skew_line "after, predicted" $arrivals]
    puts $before_ports
    puts [port_line "after, predicted" $arrivals]
    set arrivals $measured

    foreach line $derates {
        eval $line
    }

    # the new buffers' nets have no parasitics yet, so setup is mended with the same 5 ps to spare
    if {[sta::worst_slack_scene slow max] < $setup_spare * 1e-12} {
        repair_timing -setup -setup_margin $setup_spare -max_passes 5 -verbose
    }
}

# A hold round starts from the routed extraction, so a setup miss that routing left at SS is mended here first,
# before the hold cells take their share of each endpoint's setup slack.
if {$round >= $balance_rounds && [sta::worst_slack_scene slow max] < 0} {
    repair_timing -setup -setup_margin 5 -max_passes 5 -verbose
}

# Hold is mended from round 2 on, once the balanced tree is routed and extracted. repair_timing -hold
# re-estimates every net it touches without the routed parasitics, so each endpoint under the floor gets, in
# one pass, a chain of delay cells at its pin sized from its worst shortfall at SS, TT and FF.
set hold_cells 0
set cell_counts [dict create]
if {$round >= $balance_rounds} {
    # FF and SS delay in ps of each cell into 1.5 fF at 20 ps input slew, and its area in um2, from
    # scripts/delay_cell_table.tcl; SLVT is left out, since it would only leak more
    set delay_cells {
        BUFx2_ASAP7_75t_L   15.1  25.7 0.0729
        BUFx2_ASAP7_75t_R   18.3  33.2 0.0729
        HB1xp67_ASAP7_75t_L 17.8  31.4 0.0583
        HB1xp67_ASAP7_75t_R 21.4  40.3 0.0583
        HB2xp67_ASAP7_75t_L 26.0  46.9 0.0729
        HB2xp67_ASAP7_75t_R 31.1  61.8 0.0729
        HB3xp67_ASAP7_75t_L 34.2  64.2 0.0875
        HB3xp67_ASAP7_75t_R 41.3  86.0 0.0875
        HB4xp67_ASAP7_75t_L 43.0  83.2 0.1021
        HB4xp67_ASAP7_75t_R 52.6 112.3 0.1021
    }
    unset_dont_use [lmap {cell fast slow area} $delay_cells {set cell}]

    # shortfall under the floor at each corner, from this session's two corners and the previous round's
    # reports, which also hold TT and shift mode
    set shortfall [dict create]
    proc add_shortfall {name slack} {
        global shortfall hold_floor
        set need [expr {$hold_floor - $slack}]
        if {$need > 0 && (![dict exists $shortfall $name] || [dict get $shortfall $name] < $need)} {
            dict set shortfall $name $need
        }
    }
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
                              -slack_max $hold_floor -sort_by_slack] {
            add_shortfall [get_full_name [get_property $path_end endpoint]] [expr {[get_property $path_end slack]}]
        }
    }
    set previous 6_3_eco_[expr {$round - 1}]
    foreach corner {SS TT FF} {
        foreach file [list $report_dir/${previous}_${corner}_hold.txt $report_dir/${previous}_${corner}_shift_hold.txt] {
            if {![file exists $file]} {
                error "$file is missing"
            }
            foreach line [split [string trim [exec cat $file]] \n] {
                if {[llength $line] != 3 || ![string is double [lindex $line 1]]} {
                    error "$file: unparsed line '$line'"
                }
                add_shortfall [lindex $line 0] [lindex $line 1]
            }
        }
    }
    puts "eco: [dict size $shortfall] endpoints under their floor"

    # The cheapest chain of one cell type, with at most one cell of another type for the rest, whose FF delay
    # covers the need and whose SS delay, with the 5% late derate and 5 ps to spare, fits in the setup slack.
    # Fewer cells come first, then LVT, whose SS delay grows less for each ps of FF delay, then less area.
    proc choose_chain {need setup} {
        global delay_cells
        set best {}
        set best_key {}
        set partial {}
        set partial_delay 0
        foreach {cell fast slow area} $delay_cells {
            for {set count 1} {$count <= 6} {incr count} {
                foreach {extra extra_fast extra_slow extra_area} [concat {{} 0 0 0} $delay_cells] {
                    set chain [lrepeat $count $cell]
                    if {$extra ne ""} {
                        if {$extra eq $cell} {
                            continue
                        }
                        lappend chain $extra
                    }
                    set chain_fast [expr {$count * $fast + $extra_fast}]
                    set chain_slow [expr {$count * $slow + $extra_slow}]
                    if {1.05 * $chain_slow + 5 > $setup} {
                        continue
                    }
                    if {$chain_fast < $need} {
                        if {$chain_fast > $partial_delay} {
                            set partial $chain
                            set partial_delay $chain_fast
                        }
                        continue
                    }
                    set key [list [llength $chain] [string match *_R $cell] [expr {$count * $area + $extra_area}]]
                    if {$best eq "" || [chain_better $key $best_key]} {
                        set best $chain
                        set best_key $key
                    }
                }
            }
        }
        return [expr {$best ne "" ? [list 1 $best] : [list 0 $partial]}]
    }
    proc chain_better {key other} {
        foreach a $key b $other {
            if {$a < $b - 1e-9} {
                return 1
            }
            if {$a > $b + 1e-9} {
                return 0
            }
        }
        return 0
    }

    # a top-up pass catches chains that fell short of the table's delays, on the loads they really drive
    for {set pass 0} {$pass < 3} {incr pass} {
        if {$pass > 0} {
            set shortfall [dict create]
            foreach scene {slow fast} {
                foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                                      -endpoint_path_count 1 -slack_max $hold_floor -sort_by_slack] {
                    add_shortfall [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
                }
            }
            puts "eco: hold pass $pass, [dict size $shortfall] endpoints still under their floor"
        }
        if {[dict size $shortfall] == 0} {
            break
        }
        dict for {name need} $shortfall {
            set pin [get_pins $name]
            set setup [expr {[get_property $pin slack_max]}]
            lassign [choose_chain [expr {$need + 0.5}] $setup] complete chain
            if {!$complete} {
                puts [format "eco: %s needs %.2f ps, setup slack %.2f ps allows %s" $name $need $setup \
                          [expr {[llength $chain] ? $chain : "no cell"}]]
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            foreach cell $chain {
                insert_buffer -buffer_cell $cell -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_hold_${round}_$hold_cells -net_name eco_hold_net_${round}_$hold_cells
                incr hold_cells
                dict incr cell_counts $cell
            }
        }
    }
    set_dont_use $dont_use
    dict for {cell count} $cell_counts {
        puts "eco: $count $cell"
    }
}
puts "eco: $hold_cells hold cells"

# only new and resized cells move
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

# nets written down by an earlier attempt of this round that stopped at DRT-1231
set reroute_file $build_dir/6_3_eco_$round.reroute
set reroute_nets {}
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set reroute_nets [split [string trim [read $channel]] "\n"]
    close $channel
    puts "eco: routed again after DRT-1231: $reroute_nets"
}

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]
                       || $name in $reroute_nets}]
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
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion_$round.rpt

# The router stops with DRT-1231 when it rips up a routed net whose pin has every access point outside the
# router's tile, even on a net that the ECO did not touch. A second route in the same session found thousands of
# violations in its first pass, so the pin's net is written down and the round runs again in a new session, in
# which that net loses its wires and is routed from the start.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/6_3_eco_drc_$round.rpt -droute_end_iter 10 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
        set net [[sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin_name]]] getNet]
        set channel [open $reroute_file a]
        puts $channel [$net getName]
        close $channel
        puts "eco: DRT-1231 at $pin_name, net [$net getName] is routed again in the next attempt"
    }
    error $message
}
filler_placement $fillers
global_connect
check_placement -verbose

# netlist readers reject a net that shares an instance's name
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed"

# database and DEF before any extraction
write_db $build_dir/6_3_eco_$round.odb
write_def $build_dir/6_3_eco_$round.def

# the routed timing at SS, TT and FF, and the count of endpoints under their floor that decides a further round,
# come from flow/eco_report.tcl, one corner a session as the sign-off times them
extract_routed_parasitics $build_dir/6_3_eco_$round.spef

# layout picture without the supply grid, which would hide the cells; the database is already saved
set die [$block getDieArea]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 $report_dir/6_3_eco_$round.png
