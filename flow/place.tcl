source [file dirname [info script]]/libraries.tcl

read_db $build_dir/4_1_global.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)

# scan_en stays free here, so that its fanout gets buffered and shift paths stay in view; sign-off holds it per mode
unset_case_analysis [get_ports scan_en]

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold_paths.txt

# area and utilization, cells and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set channel [open $report_dir/place_area.txt w]
puts $channel [format "core area         %10.1f um2" $core_area]
puts $channel [format "standard cells    %10d" $cells]
puts $channel [format "cell area         %10.1f um2" $cell_area]
puts $channel [format "tap area          %10.1f um2" $tap_area]
puts $channel [format "macro area        %10.1f um2" $macro_area]
puts $channel [format "utilization       %10.1f %%" $utilization]
puts $channel [format "SLVT cells        %10.1f %%" [expr {100.0 * $slvt_cells / max($cells, 1)}]]
close $channel
puts [exec cat $report_dir/place_area.txt]
puts [exec cat $timing_report]

write_db $build_dir/4_place.odb

# static drop with 2 mW on every macro, fed from bumps 50 um apart on each rail
# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
report_power > $report_dir/place_power.txt
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.002
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
utl::teeStringBegin
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS
set channel [open $report_dir/place_ir.txt w]
puts $channel [utl::teeStringEnd]
close $channel

# layout picture without the grid, which would hide the cells; the database is already saved
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -area [list 0 0 [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
    -width 1600 $report_dir/place.png
