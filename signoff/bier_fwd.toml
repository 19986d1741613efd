# Forwarder top sign-off
include = "signoff/bier_fwd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bier_fwd/1_synth.v"
odb = "build/bier_fwd/6_final.odb"
gds = "build/bier_fwd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bier_fwd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bier_fwd_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bier_fwd_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the hardened engine, from its own run
[[macro]]
name = "bier_engine"
lef = "build/bier_engine/bier_engine.lef"
gds = "build/bier_engine/6_final.gds"
lib = { slow = "build/bier_engine/bier_engine_ss.lib", fast = "build/bier_engine/bier_engine_ff.lib", typical = "build/bier_engine/bier_engine_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis; the RTL declares the ports and wires engine to engine only"

[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]"]
reason = "registers are word-aligned, and the slave takes a transfer on psel while idle and raises pready only in its access phase (Forwarder interface, APB)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_alive"]
reason = "four-phase handshake levels and the core's reset state, each through bier_sync (registers named as in the final netlist, where each takes the name of its output net: u_apb_slave.request, u_apb_core.acknowledge and u_apb_core.core_alive in the RTL)"

[[crossing]]
scheme = "qualified"
from = ["hold_address", "hold_write", "hold_data", "response_data", "response_error"]
reason = "held by the handshake: read only after the synchronized request or acknowledge (final-netlist names of u_apb_slave's hold registers and u_apb_core's response registers)"

# Budgets that the specification leaves to the project: scan ports in every mode, and the
# stream and APB ports while shifting, at the same figures as in function
[[timing.port]]
name = ["hdr_*", "rep_*"]
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power from the workload at the APB's own 10 ns period: the bench's workload run loads its tables
# over a 1 ns pclk to save time, which power may not count
[power]
workload = "+test=workload +case=workload"
