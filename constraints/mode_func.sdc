# ----------------------------------------------------------------------
# mode_func.sdc
# Case analysis of the functional mode
# ----------------------------------------------------------------------

# Test mode off: the clock muxes pass clk_pix and clk_reg, the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# Scan shift off: the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
