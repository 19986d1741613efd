# Engine partition sign-off
include = "signoff/bier_engine.limits.toml"
design = "designs/bier_engine.json"

[files]
synth = "build/bier_engine/1_synth.v"
odb = "build/bier_engine/6_final.odb"
gds = "build/bier_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bier_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bier_engine_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bier_engine_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis; the RTL declares the ports only"

# Port budgets, derived from the top's registers one wire away (constraints/bier_engine_ports.sdc)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hdr_valid", "hdr_data*", "hdr_hash*", "tbl_*", "bist_enable", "bist_flush", "bist_addr*", "bist_write", "bist_compare", "bist_background*", "rst_n", "scan_en"]
input_ns = [0.0, 0.491]

[[timing.port]]
name = "rep_ready"
input_ns = [0.0, 0.238]

[[timing.port]]
name = ["rep_valid", "rep_data*"]
output_ns = [0.0, 0.178]

[[timing.port]]
name = ["hdr_credit", "bist_fail*", "stat_*", "scan_out*"]
output_ns = [0.0, 0.431]

# scan_in comes from the previous engine's lockup latch, which opens on the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.5, 2.966]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.444, 0.910]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends on a lockup latch that opens on the falling edge, so the next engine's segment gets half a period of hold"
