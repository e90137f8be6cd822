source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl

# each round is a session of its own, since extraction drops the router's patches from the database in memory
set round $::env(ECO_ROUND)
set input [expr {$round == 0 ? "6_2_route" : "6_3_eco_[expr {$round - 1}]"}]
read_db $build_dir/$input.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# both corners from the routed database's extraction; one rule set serves both
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}
report_stage 6_3_eco_${round}_before

# hold under 5 ps at either corner is mended, and under 12 ps on paths from input ports, whose budgets the
# sign-off command derives from its own clock arrivals; both cover the few ps by which its extraction differs
set hold_floor 5
set port_hold_floor 12

# hold endpoints under their floor at either corner
proc hold_misses {} {
    global hold_floor port_hold_floor
    set pins {}
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
                              -slack_max $port_hold_floor -sort_by_slack] {
            set from_port [expr {[string first / [get_full_name [get_property $path_end startpoint]]] < 0}]
            if {!$from_port && [get_property $path_end slack] >= $hold_floor} {
                continue
            }
            set pin [get_full_name [get_property $path_end endpoint]]
            if {[lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    return $pins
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

# slew, clock and setup repair in the first round only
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

    # clk arrival at a pin at SS, in ps
    proc clock_arrival {pin} {
        set found ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
                set found [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
        return $found
    }

    # port registers of clk, which the sign-off holds within 50 ps of their mean; the policy stage's gated branch came
    # out 53 ps early after routing, so the early port registers of each leaf net get a delay chain of their own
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
    set arrivals [dict create]
    dict for {name pin} $port_pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / max([dict size $arrivals], 1)}]
    set early_leaves [dict create]
    dict for {name arrival} $arrivals {
        if {$arrival < $port_mean - 20} {
            set net [[sta::sta_to_db_pin [dict get $port_pins $name]] getNet]
            dict lappend early_leaves [$net getName] [list $name $arrival]
        }
    }
    set port_delays 0
    dict for {net sinks} $early_leaves {
        set names [lmap sink $sinks {lindex $sink 0}]
        set arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
        set stages [expr {max(1, round(($port_mean - $arrival) / 25.0))}]
        set load_pins [lmap name $names {dict get $port_pins $name}]
        lassign [[sta::sta_to_db_pin [lindex $load_pins 0]] getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set cell [expr {$stage == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
            insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
                -buffer_name clock_port_delay_$port_delays -net_name clock_port_delay_net_$port_delays
            incr port_delays

            # the buffer's name carries a number that insert_buffer appends, so it is found as the new driver
            foreach iterm [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [[$iterm getInst] getName]
                }
            }
            set load_pins [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
        }
        puts [format "eco: %d port registers on %s at %.1f ps against a mean of %.1f ps, %d delay stages" \
                  [llength $names] $net $arrival $port_mean $stages]
    }

    if {[sta::worst_slack_scene slow max] < 0} {
        repair_timing -setup -setup_margin 0 -max_passes 5 -verbose
    }
}

# repair_timing -hold re-estimates every net it touches without the routed parasitics, made a shift path 13 ps
# worse and kept 3 buffers, so each endpoint under the floor gets an RVT buffer at its pin instead,
# where setup leaves room for it
set hold_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
    set endpoints [hold_misses]
    puts "eco: hold pass $pass, [llength $endpoints] endpoints under their floor"
    if {[llength $endpoints] == 0} {
        break
    }
    foreach name $endpoints {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < 40} {
            puts "eco: $name left, setup slack $setup ps"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_${round}_$hold_buffers -net_name eco_hold_net_${round}_$hold_buffers
        incr hold_buffers
    }
}
puts "eco: $hold_buffers hold buffers"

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
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion_$round.rpt
detailed_route -output_drc $report_dir/6_3_eco_drc_$round.rpt -droute_end_iter 10 -verbose 1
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

# routed timing, and the count of endpoints still under their floor, for make to decide on a further round;
# the hold buffers are placed and routed without their wires' parasitics, and one SRAM address pin fell from
# above the floor to -8 ps at FF in the first round
extract_routed_parasitics $build_dir/6_3_eco_$round.spef
report_stage 6_3_eco_$round
set channel [open $build_dir/6_3_eco_$round.misses w]
puts $channel [llength [hold_misses]]
close $channel
report_clock_skew -setup -scenes slow > $report_dir/6_3_eco_${round}_clocks.txt
report_clock_skew -hold -scenes fast >> $report_dir/6_3_eco_${round}_clocks.txt
report_clock_latency -scenes slow >> $report_dir/6_3_eco_${round}_clocks.txt
report_clock_latency -scenes fast >> $report_dir/6_3_eco_${round}_clocks.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/6_3_eco_${round}_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/6_3_eco_${round}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_3_eco_${round}_paths.txt

# layout picture without the supply grid, which would hide the cells; the database is already saved
set die [$block getDieArea]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 $report_dir/6_3_eco_$round.png
