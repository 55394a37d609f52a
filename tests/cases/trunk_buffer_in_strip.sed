# Moves the root buffer of clk_core's tree into the pin strip of sensor ring bank 1, 40 um in front of its
# pins, on a routed DEF: the trunk check must fail on it
/^ *- clkbuf_0_clk_core /s/PLACED ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* )/PLACED ( 900000 720000 )/
