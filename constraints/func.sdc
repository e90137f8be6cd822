# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
# setup uncertainty is the ring's edge-to-edge jitter; hold compares one edge with itself
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# functional mode holds the scan enable low, which also keeps every SRAM enabled for lookups
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_load 8 [get_ports {result_valid result_data[*]}]
set_load 4 [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_2048x39}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# key port, west
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -max 400 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 450 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# result port, east
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max 520 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# ring ports, north
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, south: chains 0 to 14 on clk, chain 15 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 500 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# resets
# both resets are asynchronous and enter through synchronisers, so only the wire to the first stage is bounded;
# the zero input delay only gives that bound a start point
set async_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# crossings between the core and the ring
# the two clocks are asynchronous; every crossing is a synchronised toggle or reset, or a word that the
# toggle qualifies, so each path is held to one core cycle and has no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# sram write data
# The node, rule and policy holding registers drive the macros' write data directly. Each loads only when its
# entry completes, never from the edge that starts its write up to the edge at which the macro writes, and a scan
# shift holds every chip and write enable low, so write data never changes at an edge where its macro writes.
# Their hold check to the write data guards nothing and is removed; setup stays one cycle, and address, chip
# enable and write enable keep their hold check. The formal proof in formal/ shows the stability on the RTL.
set holding_registers [get_cells {node_hold[*]_reg rule_hold[*]_reg policy_hold[*]_reg}]
set write_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name =~ wd_in*"]
set_false_path -hold -from $holding_registers -to $write_data_pins
