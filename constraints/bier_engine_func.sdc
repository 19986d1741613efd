# Engine partition, functional mode

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# scan_en stays low while the engine carries traffic. The shift mode times its fan-out.
set_case_analysis 0 [get_ports scan_en]

# Scan chains at rest
# With scan_en low no flop takes its scan input, and the lockup latches launch scan_out on the
# falling edge, so the chain ports meet their setup budgets in the shift mode only, which times
# them. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Derates and port budgets
source constraints/bier_engine_ports.sdc
