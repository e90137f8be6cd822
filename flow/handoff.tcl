set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set_thread_count $::env(THREADS)

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# scan-inserted netlist, with supplies for the integrator's checks
write_verilog $handoff_dir/lairg_spd.v
write_verilog -include_pwr_gnd $handoff_dir/lairg_spd_power.v

# abstract for the top's floorplan
set abstract $build_dir/lairg_spd_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set lef [read $channel]
close $channel

# write_abstract_lef gives the supplies only the M9 pins that pdngen made, so both rails are written again
# from the grid's own M8 and M9 straps, and M8 and M9 are left out of the obstructions
set supplies ""
foreach {net use} {VDD POWER VSS GROUND} {
    set shapes [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} {
                continue
            }
            set rect [format "%.3f %.3f %.3f %.3f" \
                          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            dict set shapes $layer $rect 1
        }
    }
    if {![dict exists $shapes M8] || ![dict exists $shapes M9]} {
        error "$net has no strap on M8 or M9"
    }
    append supplies "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer {M8 M9} {
        append supplies "      LAYER $layer ;\n"
        foreach rect [lsort -real -index 1 [lsort -real -index 0 [dict keys [dict get $shapes $layer]]]] {
            append supplies "        RECT  $rect ;\n"
        }
    }
    append supplies "    END\n  END $net\n"
}
set lef [regsub -all {  PIN (VDD|VSS)\n.*?\n  END \1\n} $lef ""]
set lef [regsub -all {    LAYER M[89] ;\n(     RECT [^\n]*\n)+} $lef ""]
set lef [regsub {\n  OBS\n} $lef "\n$supplies  OBS\n"]

# every signal port on the outline and in the abstract
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
            && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
            error "port [$bterm getName] is off the outline"
        }
    }
}
set pins [regexp -all -inline -line {^  PIN \S+$} $lef]
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "abstract has [llength $pins] pins, the block [llength [$block getBTerms]] ports"
}
set channel [open $handoff_dir/lairg_spd.lef w]
puts -nonewline $channel $lef
close $channel
file delete $abstract

# parasitics as the sign-off extracts them, once for every corner, since the kit has one rule set
# the kit's LEF gives the cuts no resistance, so they are set here in ohms, V9 included
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/lairg_spd_SS.spef
foreach corner {TT FF} {
    file copy -force $handoff_dir/lairg_spd_SS.spef $handoff_dir/lairg_spd_$corner.spef
}
