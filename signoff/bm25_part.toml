# BM25 scoring partition, hardened and placed eight times in the unit
include = "signoff/bm25_part.limits.toml"
design = "designs/bm25_part.json"

[files]
synth = "build/bm25_part/1_synth.v"
odb = "build/bm25_part/6_final.odb"
gds = "build/bm25_part/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bm25_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bm25_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bm25_part_bist.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement"

# port budgets set from the unit's floorplan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["post_*", "res_*", "part_ack", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*", "mbist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# asynchronous and static inputs
[[crossing]]
scheme = "static"
from = ["mbist_mode"]
reason = "test mode pin, held by case analysis in every mode, so no crossing is found to check; it enters only a two-flop synchronizer, whose output selects the collar side, starts and stops the BIST engine, holds the functional logic and starts the clear sweep; in the unit it is a registered copy of the unit's one synchronized mbist_mode, so all eight partitions see each change at the same edge"

# power at the BIST case, fed over the M6 supply pins
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
