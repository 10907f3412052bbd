# BM25 scoring unit, top level with eight hardened partitions
include = "signoff/bm25_unit.limits.toml"
design = "designs/bm25_unit.json"
patience = 4

[files]
synth = "build/bm25_unit/1_synth.v"
odb = "build/bm25_unit/6_final.odb"
gds = "build/bm25_unit/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bm25_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bm25_unit_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bm25_unit_bist.sdc"]

# memories and the hardened partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "bm25_part"
lef = "build/bm25_unit/views/bm25_part.lef"
gds = "build/bm25_part/6_final.gds"
lib = { slow = "build/bm25_unit/views/bm25_part_slow.lib", typical = "build/bm25_unit/views/bm25_part_typical.lib", fast = "build/bm25_unit/views/bm25_part_fast.lib" }

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement"

# asynchronous and static inputs
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "asynchronous test pin, two-flop synchronizer before the start pulse"

[[crossing]]
scheme = "static"
from = ["mbist_mode", "mbist_sel"]
reason = "static test pins, changed only while the unit is idle"
