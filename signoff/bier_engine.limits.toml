# The engine partition's limits, from the Worksop-BFR block implementation specification
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the specification's estimate of 24,000 cells
cells = 48000

# Core clock at 1.125 GHz in function and BIST, scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# The 3% static drop a rail is shared between the levels: 0.5% here, 2.5% in the top
[limits]
ir_drop_pct = 0.5

# The partition routes on M1 to M6 and has its supply pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis, the specification's estimates
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5

# Outline at RTL freeze: 102.816 x 135.54 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13936
