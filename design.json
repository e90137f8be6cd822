{
  "top": "lairg_spd",
  "files": [
    "rtl/lairg_pkg.sv",
    "rtl/lairg_sync.sv",
    "rtl/lairg_reset_sync.sv",
    "rtl/lairg_clock_gate.sv",
    "rtl/lairg_sram_256x64.sv",
    "rtl/lairg_sram_256x128.sv",
    "rtl/lairg_sram_2048x39.sv",
    "rtl/lairg_key_entry.sv",
    "rtl/lairg_root_stage.sv",
    "rtl/lairg_tree_level.sv",
    "rtl/lairg_rule_prefix.sv",
    "rtl/lairg_rule_fields.sv",
    "rtl/lairg_rule_merge.sv",
    "rtl/lairg_rule_scanner.sv",
    "rtl/lairg_policy_stage.sv",
    "rtl/lairg_ring_node.sv",
    "rtl/lairg_write_assembler.sv",
    "rtl/lairg_spd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lairg_spd_tb",
    "files": ["tb/lairg_spd_model.sv", "tb/lairg_spd_stimulus.sv", "tb/lairg_spd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=gaps +seed=2",
                 "+test=writes +seed=3",
                 "+test=directed +seed=4",
                 "+test=core_reset +seed=5",
                 "+test=ring_reset +seed=6",
                 "+test=both_reset +seed=7",
                 "+test=mixed_reset +seed=8",
                 "+test=writes +seed=9",
                 "+test=gaps +seed=10",
                 "+test=mixed_reset +seed=11",
                 "+test=scans +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lairg_spd_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_key", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
