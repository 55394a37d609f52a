# ----------------------------------------------------------------------
# dewarp.limits.toml
# Sign-off limits of the fiber-bundle dewarper
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # ceiling, twice the planned 33,000 as placed

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 x virus power; static drop scales with current

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.333               # no crossing bound beyond one core period

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_core"        # scan clock at 20 MHz
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_pix"
modes          = ["func", "mbist"]
period_ns      = 13.468
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "pix_*"                # demosaic stage across the die
modes     = ["func", "mbist"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "out_*"                # display scaler abuts the east edge
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_*"               # tester strobes at 20 MHz
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"   # sensor ring, four banks

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # offsets and gains, four banks

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"   # core values, four banks

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # tile cache, four banks

# ----------------------------------------------------------------------
# Power and throughput
# ----------------------------------------------------------------------

[power]
workload = "test=virus"            # the power virus run

[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles of the +test=frame run
max    = 2500000

# ----------------------------------------------------------------------
# Outline and supply taps, fixed at RTL freeze
# ----------------------------------------------------------------------

# Die 2,682.72 x 1,882.44 um (aspect 1.425) of release 4.0, from 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 5051000

# The chip's TopMetal2 taps: x = W/6, W/2, 5W/6 of the die, VDD 15 um west and
# VSS 15 um east of each, on the north and south core edges
[power.sources]
VDD = [["TopMetal1",  432.120, 1859.760], ["TopMetal1", 1326.360, 1859.760], ["TopMetal1", 2220.600, 1859.760],
       ["TopMetal1",  432.120,   22.680], ["TopMetal1", 1326.360,   22.680], ["TopMetal1", 2220.600,   22.680]]
VSS = [["TopMetal1",  462.120, 1859.760], ["TopMetal1", 1356.360, 1859.760], ["TopMetal1", 2250.600, 1859.760],
       ["TopMetal1",  462.120,   22.680], ["TopMetal1", 1356.360,   22.680], ["TopMetal1", 2250.600,   22.680]]
