# Engine partition, scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shifting and capture
# scan_en is left free here, so that its fan-out to every scan enable and clock gate meets the
# shift clock like any input. The test program changes it only in this mode's clock, within the
# input budget after an edge, and captures on the shift clock too.

# Derates and port budgets
source constraints/bier_engine_ports.sdc
