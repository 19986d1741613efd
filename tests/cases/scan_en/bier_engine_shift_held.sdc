# Engine partition, scan shift mode with scan_en held (the constraints before scan_en was timed)

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shifting
# scan_en is high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Derates and port budgets
source constraints/bier_engine_ports.sdc
