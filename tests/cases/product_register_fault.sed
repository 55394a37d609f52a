# ======================================================================
# product_register_fault.sed
# Feeds one edge product bit from its lower neighbour
# ======================================================================
/\\u_locator\.g_edge\[0\]\.u_edge\.product_x\[12\]\$_DFF_P_ /,/;$/ s/\.D([^)]*)/.D(\\u_locator.g_edge[0].u_edge.product_x[11] )/
