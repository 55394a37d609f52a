# Moves the root cell of clk_core's tree to (900, 720) um, into the pin strip of sensor ring bank 1, on a
# routed DEF: the trunk check must fail on it
/^ *- clkbuf_0_clk_core /s/PLACED ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* )/PLACED ( 900000 720000 )/
