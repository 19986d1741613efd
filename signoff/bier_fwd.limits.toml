# The forwarder top's limits, from the Worksop-BFR block implementation specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling of twice the specification's estimate of 15,000 cells
cells = 30000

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

# APB clock at 100 MHz, asynchronous to the core clock; shifted at 200 MHz
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Header and replica streams: 356 ps into the block, 444 ps out of it, by direction
[[timing.port]]
name = ["hdr_*", "rep_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.444]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The 3% static drop a rail is shared between the levels: 2.5% here, 0.5% in each engine
[limits]
ir_drop_pct = 2.5

# Signals on M2 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: eight replicas a cycle with every engine loaded
[[goal]]
figure = "bench_replicas_per_cycle"
min = 7.8

# First replica within 15 cycles of the west port register
[[goal]]
figure = "bench_first_replica_cycles"
max = 15

# One loop iteration in three cycles
[[goal]]
figure = "bench_loop_cycles"
max = 3

# BIST of all 32 macros in under 20,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline at RTL freeze: 266.178 x 618.57 um, the engines in two columns with their channels and strips
[[goal]]
figure = "die_area_um2"
max = 164651
