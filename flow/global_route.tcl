source [file dirname [info script]]/corners.tcl

read_db $build_dir/5_2_scan_order.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# signals on M2 to M7, clocks from M4; M1 holds only the cells' pins and rails
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

# repair with routed parasitics, then route again
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5 -verbose
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 3 -max_buffer_percent 10 -verbose
set_dont_use $dont_use
# a full route again is quicker here than the incremental one
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_1_congestion_after_repair.rpt -verbose

# antennas, when the technology has rules
check_antennas -report_file $report_dir/6_1_antennas.txt

estimate_parasitics -global_routing
report_stage 6_1_global_route
report_clock_skew -setup -scenes slow > $report_dir/6_1_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/6_1_skew.txt
report_clock_latency -scenes slow >> $report_dir/6_1_skew.txt
report_clock_latency -scenes fast >> $report_dir/6_1_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/6_1_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report_dir/6_1_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/6_1_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_1_paths.txt
write_guides $build_dir/6_1_route.guide
write_db $build_dir/6_1_global_route.odb
