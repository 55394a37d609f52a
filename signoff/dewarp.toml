# ----------------------------------------------------------------------
# dewarp.toml
# Sign-off configuration of the dewarper
# ----------------------------------------------------------------------

include = "signoff/dewarp.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

# The early check takes build/flow/3_place.def on the command line; def and gds follow from routing
[files]
synth = "build/flow/dewarp.synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
# DEF and fails if one misses its strap. macro_mw adds, to each memory, its ports' full-activity power
# in the cycles of the power window that leave them idle, so that the figure is that of every memory
# busy in every cycle: typical Liberty's access energy at each port's clock times the port's measured
# idle share (scripts/macro_power.py on make register-activity's memory_ports.csv).
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 6.64
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 3.51
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 2.95
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 2.14

# ----------------------------------------------------------------------
# Targets of release 3.0
# ----------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.250

[[goal]]
figure = "hold_slack_ns"
min    = 0.050

[[goal]]
figure = "bench_frame_cycles"
min    = 2450463
max    = 2450463

# The instances' own power: the figure less the memory additions above, four memories of each kind
[[goal]]
figure = "instance_power_mw"
value  = "power_mw - 4 * (6.64 + 3.51 + 2.95 + 2.14)"
max    = 86.2

[[goal]]
figure = "ir_drop_pct"
max    = 1.6

# ----------------------------------------------------------------------
# More runs of the testbench
# ----------------------------------------------------------------------

# design.json holds the twelve runs that a bench may have; these run the same testbench
[[extra_bench]]
top      = "dewarp_tb"
files    = ["tb/dewarp_tb.sv"]
plusargs = ["+test=zoom", "+test=acknowledge", "+test=unseen_acknowledge", "+test=late_window",
            "+test=bist_lines"]

# ----------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------

# Each own check runs on a copy whose input carries the fault that its failing case keeps, and must
# fail with the message given; make keeps the damaged input as it is (-o)

[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -f tests/cases/scan_chain_cut.sed build/flow/3_place.v"
command = "make -o build/flow/3_place.v scan-flush"
says    = "pattern never arrives intact"
needs   = ["build/flow/3_place.v", "build/flow/3_place.log"]

[[fault]]
name    = "crossing_narrow"
build   = "sed -i -f tests/cases/crossing_narrow.sed build/flow/3_place.def"
command = "make -o build/flow/3_place.def crossing-count"
says    = "the east crossing needs"
needs   = ["build/flow/3_place.def"]

[[fault]]
name    = "floorplan_bad"
build   = "cp tests/cases/floorplan_bad.def build/flow/3_place.def"
command = "make -o build/flow/3_place.def check-floorplan"
says    = "turns its pins south"
needs   = ["build/flow/3_place.def"]

[[fault]]
name    = "global_route_overflow"
build   = "cp tests/cases/global_route_overflow.log build/flow/5_1_global_route.log"
command = "awk -f scripts/global_route_check.awk build/flow/5_1_global_route.log"
says    = "route: overflow after the last route"

[[fault]]
name    = "fourstate_write_pointer_reset"
build   = "patch -p1 < tests/cases/fourstate_write_pointer_reset.patch"
command = "make fourstate"
says    = "unknown after reset: u_sensor_ring.write_pointer"

[[fault]]
name    = "mbist_no_read"
build   = "patch -p1 < tests/cases/mbist_no_read.patch"
command = "make bist-fault"
says    = "ERROR self-test result with faulty tile macros"
release = true

[[fault]]
name    = "mbist_no_read_netlist"
build   = "sed -i -f tests/cases/mbist_no_read_netlist.sed build/flow/6_final.v"
command = "make -o build/flow/6_final.v bist-fault-final"
says    = "ERROR self-test result with faulty tile macros"
needs   = ["build/flow/6_final.v"]
release = true
