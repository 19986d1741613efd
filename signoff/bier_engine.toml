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
