# ----------------------------------------------------------------------
# clocks_scan.sdc
# Scan shift and capture clock
# ----------------------------------------------------------------------

# Core clock as scan clock, 20 MHz
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
