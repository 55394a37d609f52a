# ----------------------------------------------------------------------
# ports_scan.sdc
# Port budgets in scan shift and capture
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
# Tester, clk_core at the scan period
# ----------------------------------------------------------------------

# The tester drives and strobes every port on the scan clock, resets included: test_mode bypasses the
# reset synchronizers, so the resets act as plain clocked inputs here.
set tester_inputs [get_ports {scan_in* scan_en test_mode rst_core_n rst_pix_n rst_reg_n
                              pix_valid pix_sof pix_eol pix_data* out_ready reg_req reg_we reg_addr* reg_wdata*}]
set tester_outputs [get_ports {scan_out* pix_ready out_valid out_sof out_eol out_data* reg_ack reg_rdata*}]
set tester_outside [at_mean_arrival clk_core]
set_input_delay  {*}$tester_outside -max 10.0 $tester_inputs
set_input_delay  {*}$tester_outside -min 0.0  $tester_inputs
set_output_delay {*}$tester_outside -max 10.0 $tester_outputs
set_output_delay {*}$tester_outside -min 0.0  $tester_outputs
