# ======================================================================
# crossing_narrow.sed
# Moves core values bank 3 east, leaving a 24 um crossing
# ======================================================================
s/^\(    - u_value_ring\.g_bank\\\[3\\\]\.u_bank\.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( \)[0-9]* /\12244000 /
