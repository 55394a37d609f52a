# ======================================================================
# limits_out_tight.sed
# Leaves the output stream 8 ns outside the block
# ======================================================================
/^name *= "out_\*"/,/^load_ff/ s/^output_ns = \[0\.0, 3\.75\]/output_ns = [0.0, 8.0]/
