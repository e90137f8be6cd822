name,figure,value
lairg_spd,bench_cycles_per_key,2
lairg_spd,bench_latency_cycles,23
lairg_spd,bench_workload_end_ns,48895
lairg_spd,bench_workload_start_ns,44897
lairg_spd,cell_area_um2,4709.44
lairg_spd,core_area_um2,58069.6
lairg_spd,die_area_um2,59168
lairg_spd,excepted_endpoints,1116
lairg_spd,exceptions,18
lairg_spd,hold_slack_ns,8.7e-05
lairg_spd,max_delays_ns,1
lairg_spd,period_ns,1
lairg_spd,power_mw,110.467
lairg_spd,setup_slack_ns,0.000682
lairg_spd,synth_cells,22233
lairg_spd,timed_endpoints,30572
lairg_spd,wire_length_um,335927
