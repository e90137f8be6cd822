source [file dirname [info script]]/corners.tcl

read_db $build_dir/6_1_global_route.odb
set block [ord::get_db_block]

# the router reads the global route's guides from the database; layers as set at global route
# it reached 4 markers by its sixth pass and then held them (pins of stacked tree banks next to the lower
# bank's obstruction), so it stops after ten passes rather than spending an hour on the rest of its 64
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -output_maze $build_dir/6_2_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 10 -save_guide_updates -verbose 1

# the routed database before fill, which make would delete with the stage's output if a later step failed
write_db $build_dir/6_2_route_unfilled.odb

# fill every row
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/6_2_antennas.txt

# unrouted nets and router markers
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set markers 0
if {[file exists $report_dir/6_2_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/6_2_route_drc.rpt]]
}
set channel [open $report_dir/6_2_route.txt w]
puts $channel "unrouted nets   $unrouted"
puts $channel "router markers  $markers"
close $channel
puts [exec cat $report_dir/6_2_route.txt]
report_design_area
write_db $build_dir/6_2_route.odb

# routed timing from extracted parasitics, after the database is written since extraction drops the router's patches
source [file dirname [info script]]/parasitics.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
extract_routed_parasitics $build_dir/6_2_route.spef
report_stage 6_2_route
