# ----------------------------------------------------------------------
# clocks_mission.sdc
# Functional and memory test clocks
# ----------------------------------------------------------------------

# Core clock, 120 MHz
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# Pixel clock, 74.25 MHz
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]

# Register port clock, 50 MHz
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
