# ======================================================================
# swap_cases.sdc
# Constraints of the scan swap cases
# ======================================================================

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n d scan_en}]
set_output_delay 1.0 -clock clk [get_ports {q q_inverted}]
