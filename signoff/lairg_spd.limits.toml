kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_2048x39 = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "key_ready"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 2.0

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.520]
load_ff = 8.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_node_id"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[goal]]
figure = "bench_cycles_per_key"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline at 53% starting utilization of the netlist synthesized at the RTL freeze
# (27,351 um2 of cells and macros): core 322.3 x 160.1 um, die 324.3 x 162.1 um with 1 um margins
[[goal]]
figure = "die_area_um2"
max = 52574
