include = "signoff/lairg_spd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lairg_spd/1_synth.v"
odb = "build/lairg_spd/6_final.odb"
gds = "build/lairg_spd/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["key_data[316]", "key_data[317]", "key_data[318]", "key_data[319]"]
reason = "key bits 319:316 are reserved and never read"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "chip resets, asserted asynchronously and synchronised into their own domain"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.word_toggle_reg"]
stages = 3
reason = "the ring side's request toggle for a held word, synchronised into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[2]_reg", "u_ring_reset_sync.stage[1]_reg"]
reason = "each domain's internal reset, seen by the other domain through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.word_sop_reg", "u_ring_node.word_data[*]_reg"]
reason = "the held word, captured only on an edge of the synchronised request toggle and stable for ten core cycles after it"
