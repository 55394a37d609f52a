# ======================================================================
# fourstate_reset_tied_netlist.sed
# Ties three control flops' resets inactive in a netlist
# ======================================================================
/\\u_sensor_ring\.write_pointer\[0\]\$_DFFE_PN0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
/\\u_reg_port\.command_valid\$_DFF_PN0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
/\\u_warp\.u_output\.out_valid\$_DFFE_PN0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
