# ======================================================================
# scan_lockup.def
# Eight scan chains, one link through a lockup latch
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dewarp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 11 ;
    - chain0_first sg13g2_sdfrbp_1 + PLACED ( 10000 20000 ) N ;
    - chain0_second sg13g2_sdfrbp_1 + PLACED ( 30000 20000 ) N ;
    - chain1_only sg13g2_sdfrbp_1 + PLACED ( 50000 20000 ) N ;
    - chain2_only sg13g2_sdfrbp_1 + PLACED ( 70000 20000 ) N ;
    - chain3_only sg13g2_sdfrbp_1 + PLACED ( 90000 20000 ) N ;
    - chain4_only sg13g2_sdfrbp_1 + PLACED ( 110000 20000 ) N ;
    - chain5_only sg13g2_sdfrbp_1 + PLACED ( 130000 20000 ) N ;
    - chain6_only sg13g2_sdfrbp_1 + PLACED ( 150000 20000 ) N ;
    - chain7_only sg13g2_sdfrbp_1 + PLACED ( 170000 20000 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 20000 40000 ) N ;
    - scan_lockup_0_tie sg13g2_tiehi + PLACED ( 30000 40000 ) N ;
END COMPONENTS
NETS 28 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) ;
    - chain0_first_q ( chain0_first Q ) ( scan_lockup_0 D ) ;
    - scan_lockup_0_q ( scan_lockup_0 Q ) ( chain0_second SCD ) ;
    - chain0_second_q ( chain0_second Q ) ( PIN scan_out[0] ) ;
    - clock_first ( chain0_first CLK ) ( scan_lockup_0 GATE_N ) ;
    - clock_second ( chain0_second CLK ) ;
    - scan_lockup_0_high ( scan_lockup_0_tie L_HI ) ( scan_lockup_0 RESET_B ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_only SCD ) ;
    - chain1_only_q ( chain1_only Q ) ( PIN scan_out[1] ) ;
    - clock_chain1 ( chain1_only CLK ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_only SCD ) ;
    - chain2_only_q ( chain2_only Q ) ( PIN scan_out[2] ) ;
    - clock_chain2 ( chain2_only CLK ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_only SCD ) ;
    - chain3_only_q ( chain3_only Q ) ( PIN scan_out[3] ) ;
    - clock_chain3 ( chain3_only CLK ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_only SCD ) ;
    - chain4_only_q ( chain4_only Q ) ( PIN scan_out[4] ) ;
    - clock_chain4 ( chain4_only CLK ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_only SCD ) ;
    - chain5_only_q ( chain5_only Q ) ( PIN scan_out[5] ) ;
    - clock_chain5 ( chain5_only CLK ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_only SCD ) ;
    - chain6_only_q ( chain6_only Q ) ( PIN scan_out[6] ) ;
    - clock_chain6 ( chain6_only CLK ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_only SCD ) ;
    - chain7_only_q ( chain7_only Q ) ( PIN scan_out[7] ) ;
    - clock_chain7 ( chain7_only CLK ) ;
END NETS
END DESIGN
