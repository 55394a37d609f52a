# ----------------------------------------------------------------------
# mode_shift.sdc
# Case analysis of scan shift
# ----------------------------------------------------------------------

# Test mode on: every flop runs on clk_core through the clock muxes, and resets come straight from the ports
set_case_analysis 1 [get_ports test_mode]

# Shift: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]
