# ----------------------------------------------------------------------
# dewarp_bist_status.toml
# Sign-off configuration of release 2.1, the BIST start status
# ----------------------------------------------------------------------

include = "signoff/dewarp.limits.toml"
design  = "build/eco/bist_status/src/design.json"
patience = 4

# The early check names the patched, unrouted layout: -D layout=build/eco/bist_status/flow/7_1_patch
[vars]
layout = "build/eco/bist_status/flow/6_final"

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

# The patched RTL resynthesized with the released script; the layout is release 2.0's with spare cells
# connected
[files]
synth = "build/eco/bist_status/synth/dewarp.synth.v"
def   = "$layout.def"
gds   = "build/eco/bist_status/flow/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clocks_mission.sdc", "constraints/mode_func.sdc", "constraints/ports_mission.sdc",
        "constraints/crossings.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/clocks_mission.sdc", "constraints/mode_mbist.sdc", "constraints/ports_mission.sdc",
        "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_scan.sdc", "constraints/mode_shift.sdc", "constraints/ports_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/clocks_scan.sdc", "constraints/mode_capture.sdc", "constraints/ports_scan.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------

[[timing.port]]
name   = "clk_*"                   # clocks come from the chip's tree
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_*"                   # asynchronous, bounded by set_max_delay
modes  = ["func", "mbist"]
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"               # held by case analysis
modes  = ["func", "mbist"]
driver = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_*"               # chains held still; the output stream's budget
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "out_*"                # the tester strobes the stream at the scan clock
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "*"                    # the tester drives and strobes every other port at the scan clock
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.acknowledge_level", "u_reg_port.request_level", "u_sensor_ring.overrun_toggle",
          "u_sensor_ring.read_pointer_gray", "u_sensor_ring.write_pointer_gray"]
reason = "four-phase request and acknowledge levels, the overrun toggle and Gray row pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_to_pix_sync.first_stage",
          "u_core_reset_to_pix_sync.second_stage", "u_core_reset_to_reg_sync.first_stage", "u_core_reset_to_reg_sync.second_stage"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain that it clears; test_mode makes it a tester input"

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n"]
to     = ["u_pix_reset_sync.first_stage", "u_pix_reset_sync.second_stage", "u_pix_reset_to_core_sync.first_stage",
          "u_pix_reset_to_core_sync.second_stage"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain that it clears; test_mode makes it a tester input"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage", "u_reg_reset_to_core_sync.first_stage",
          "u_reg_reset_to_core_sync.second_stage"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain that it clears; test_mode makes it a tester input"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_ring.slot_start"]
reason = "line slot starts are written before the write pointer moves and read only behind its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_in", "u_reg_port.address_in", "u_reg_port.write_data_in", "u_reg_port.response_hold"]
reason = "held from the request level's rise until the acknowledge returns, and taken only behind their synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_sensor_ring.g_bank[*].u_bank.u_macro.A_DOUT"]
to     = ["u_sensor_ring.g_bank[*].u_bank.bist_read_data"]
reason = "the self-test reads port A on clk_core through A_BIST_CLK; the memory's Liberty relates A_DOUT to A_CLK alone, which is clk_pix"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# The kit's extra rules run in flat mode on one thread and took over 35 minutes on this block; the
# main rules run in full, as at a release, which leaves the extra ones out above 10,000 cells.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------

# The chip's twelve supply taps stand in the limits; flow/power_taps.py prints them from the routed
# DEF and fails if one misses its strap. macro_mw adds the full-activity power of the ports that the
# virus cannot keep busy, derived from the typical Liberty's access energy at each port's clock
# (scripts/macro_power.py).
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 6.68
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.08

# ----------------------------------------------------------------------
# Against the routed layout of release 2.0
# ----------------------------------------------------------------------

# Metal-only: the spare cells' pins move from their ties to the patch's nets, and only the nets whose
# connections changed are routed again. The top metal of the power grid stays as it is.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# ----------------------------------------------------------------------
# Targets of release 2.1
# ----------------------------------------------------------------------

# Release 2.0's slack (run N9) less 20 ps, its frame time, and no cell added, removed, moved or resized
[[goal]]
figure = "setup_slack_ns"
min    = 0.450

[[goal]]
figure = "hold_slack_ns"
min    = 0.139

[[goal]]
figure = "bench_frame_cycles"
min    = 2450463
max    = 2450463

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------
# Faults for the release's own checks
# ----------------------------------------------------------------------

# The register block's unit bench on the patched copy, with the refusal left without run set before
# the write (hand-made mutant 07), which the whole bench reaches only one cycle between back-to-back
# frames; make keeps the damaged copy as it is (-o)
[[fault]]
name    = "bist_ignored_no_run"
build   = "patch -p1 -d build/eco/bist_status/src < eco/bist_status/mutants/07_set_no_run.patch"
command = "make -o build/eco/bist_status/src/design.json eco-unit"
says    = "ctl: 188 passed, 1 failed"
