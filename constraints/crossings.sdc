# ----------------------------------------------------------------------
# crossings.sdc
# Bounds between the asynchronous clocks
# ----------------------------------------------------------------------

# Pixel to core: row pointers in Gray code into synchronizers, ring data read only behind them.
# Bound the wire to one core period so that a pointer bit arrives within one sample; hold has no meaning.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# Core to pixel: read pointers in Gray code and reset copies into synchronizers, as above.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Register port to core: the request into a synchronizer, address and data held until it is seen.
# Bound the held words to one core period, so they settle before the synchronized request is acted on.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Core to register port: the acknowledge into a synchronizer, read data held until it is seen, as above.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
