# ======================================================================
# mbist_no_read_netlist.sed
# Ties the self-test's read strobe low in a netlist
# ======================================================================
/\\u_mbist\.bist_read\$_DFF_PN0_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
