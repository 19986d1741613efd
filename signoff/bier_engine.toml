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

# Port budgets (constraints/bier_engine_ports.sdc, doc/plan.rst): each input's latest arrival lies
# midway between the top's share on run T18's placement and the limit that run E7's views met, and
# its earliest is four fifths of the earliest that T18's placement delivers at FF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hdr_data*"
input_ns = [0.040, 0.620]

[[timing.port]]
name = "hdr_hash*"
input_ns = [0.055, 0.595]

[[timing.port]]
name = "hdr_valid"
input_ns = [0.045, 0.585]

[[timing.port]]
name = "rep_ready"
input_ns = [0.110, 0.405]

[[timing.port]]
name = "tbl_data*"
input_ns = [0.025, 0.435]

[[timing.port]]
name = "tbl_index*"
input_ns = [0.025, 0.440]

[[timing.port]]
name = "tbl_select*"
input_ns = [0.025, 0.455]

[[timing.port]]
name = "tbl_valid"
input_ns = [0.030, 0.435]

[[timing.port]]
name = "bist_addr*"
input_ns = [0.025, 0.445]

[[timing.port]]
name = ["bist_background*", "bist_flush", "bist_write"]
input_ns = [0.025, 0.430]

[[timing.port]]
name = "bist_enable"
input_ns = [0.025, 0.435]

[[timing.port]]
name = "bist_compare"
input_ns = [0.030, 0.445]

[[timing.port]]
name = "rst_n"
input_ns = [0.040, 0.595]

# scan_en is timed in shift only; its budget is the top's fan-out
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 1.400]

[[timing.port]]
name = "hdr_credit"
output_ns = [0.0, 0.605]

[[timing.port]]
name = "rep_data*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rep_valid"
output_ns = [0.0, 0.535]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.670]

[[timing.port]]
name = "stat_drop"
output_ns = [0.0, 0.580]

[[timing.port]]
name = "stat_idle"
output_ns = [0.0, 0.715]

[[timing.port]]
name = "stat_miss"
output_ns = [0.0, 0.615]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.431]

# scan_in comes from the previous engine's lockup latch, which opens on the falling edge, or from
# the top's scan_in ports (engine 0), 14.6 ps after the edge at the earliest on T18's placement
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.010, 2.966]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.010, 0.910]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends on a lockup latch that opens on the falling edge, so the next engine's segment gets half a period of hold"
