# ----------------------------------------------------------------------
# mode_mbist.sdc
# Case analysis of the memory self-test mode
# ----------------------------------------------------------------------

# Test mode off: the clock muxes pass clk_pix and clk_reg, the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# Scan shift off: the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# The memories' BIST enables are not held here. They are register outputs of the self-test engine, and the
# memories' Liberty views have no arc or condition on A_BIST_EN or B_BIST_EN, so holding them changes no check.
