name,figure,value
lairg_spd,bench_cycles_per_key,2
lairg_spd,bench_latency_cycles,23
lairg_spd,bench_workload_end_ns,48895
lairg_spd,bench_workload_start_ns,44897
lairg_spd,cell_area_um2,4443.52
lairg_spd,core_area_um2,56952.5
lairg_spd,die_area_um2,58051.9
lairg_spd,excepted_endpoints,4820
lairg_spd,exceptions,20
lairg_spd,hold_slack_ns,0.005509
lairg_spd,max_delays_ns,1
lairg_spd,period_ns,1
lairg_spd,power_mw,109.682
lairg_spd,setup_slack_ns,0.008248
lairg_spd,synth_cells,22233
lairg_spd,timed_endpoints,30592
lairg_spd,wire_length_um,333330
