source [file dirname [info script]]/corners.tcl

read_db $build_dir/6_final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# scan-inserted netlist, with supplies for the integrator's checks
write_verilog $handoff_dir/lairg_spd.v
write_verilog -include_pwr_gnd $handoff_dir/lairg_spd_power.v

# abstract for the top's floorplan
write_abstract_lef -bloat_occupied_layers $handoff_dir/lairg_spd.lef
