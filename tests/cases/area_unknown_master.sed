# ======================================================================
# area_unknown_master.sed
# Gives one repair buffer a master that the kit lacks
# ======================================================================
s/^ sg13g2_inv_1 rebuffer1 (/ sg13g2_inv_3 rebuffer1 (/
