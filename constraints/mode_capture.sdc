# ----------------------------------------------------------------------
# mode_capture.sdc
# Case analysis of scan capture
# ----------------------------------------------------------------------

# Test mode on: every flop runs on clk_core through the clock muxes, and resets come straight from the ports
set_case_analysis 1 [get_ports test_mode]

# Capture: every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]
