# ======================================================================
# scan_lockup_gate.sed
# Moves the lockup latch's gate to the capture flop's clock net
# ======================================================================
s/^    - clock_first ( chain0_first CLK ) ( scan_lockup_0 GATE_N ) ;/    - clock_first ( chain0_first CLK ) ;/
s/^    - clock_second ( chain0_second CLK ) ;/    - clock_second ( chain0_second CLK ) ( scan_lockup_0 GATE_N ) ;/
