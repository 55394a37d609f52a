# ----------------------------------------------------------------------
# ports_mission.sdc
# Port budgets in the functional and self-test modes
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports pix_ready]
set_load 0.010 [get_ports {out_valid out_sof out_eol out_data*}]
set_load 0.020 [get_ports {reg_ack reg_rdata*}]
set_load 0.020 [get_ports scan_out*]

# ----------------------------------------------------------------------
# Pixel stream, clk_pix, west edge
# ----------------------------------------------------------------------

set pix_inputs  [get_ports {pix_valid pix_sof pix_eol pix_data*}]
set pix_outputs [get_ports pix_ready]
set pix_outside [at_mean_arrival clk_pix]
set_input_delay  {*}$pix_outside -max 6.7 $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0 $pix_inputs
set_output_delay {*}$pix_outside -max 6.7 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs

# ----------------------------------------------------------------------
# Output stream, clk_core, east edge
# ----------------------------------------------------------------------

set out_inputs  [get_ports out_ready]
set out_outputs [get_ports {out_valid out_sof out_eol out_data*}]
set out_outside [at_mean_arrival clk_core]
set_input_delay  {*}$out_outside -max 3.75 $out_inputs
set_input_delay  {*}$out_outside -min 0.0  $out_inputs
set_output_delay {*}$out_outside -max 3.75 $out_outputs
set_output_delay {*}$out_outside -min 0.0  $out_outputs

# ----------------------------------------------------------------------
# Register port, clk_reg, south edge
# ----------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay  {*}$reg_outside -max 8.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 8.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# ----------------------------------------------------------------------
# Resets, asynchronous
# ----------------------------------------------------------------------

# Each reset is asserted without a clock and released through a synchronizer in every domain that it
# clears, so only the wire to those flops is bounded, to one core period, and hold does not apply.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_reg_n}]

# ----------------------------------------------------------------------
# Scan chain ports, clk_core and clk_reg, south edge
# ----------------------------------------------------------------------

# No tester is attached in these modes and scan_en holds the chains still, yet the first and last
# flops of each chain stay timed: the chain ports get the output stream's budget.
set scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports scan_out*]
set scan_outside [at_mean_arrival clk_core]
set_input_delay  {*}$scan_outside -max 3.75 $scan_inputs
set_input_delay  {*}$scan_outside -min 0.0  $scan_inputs
set_output_delay {*}$scan_outside -max 3.75 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0  $scan_outputs

# The chains take the register port's flops first, so chain 0 starts on a clk_reg flop whenever
# test_mode is low. scan_in[0] is therefore a clk_reg input here, with the same budget, and not a
# crossing into that domain; the hand-off models relate it to clk_reg for the same reason.
set scan_reg_inputs [get_ports {scan_in[0]}]
set_input_delay  {*}$reg_outside -max 3.75 $scan_reg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $scan_reg_inputs
