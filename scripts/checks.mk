# ----------------------------------------------------------------------
# checks.mk
# The project's own checks and their failing cases
# ----------------------------------------------------------------------

CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 3

SCAN_NETLIST   = $(FLOW_DIR)/3_place.v
SCAN_LOG       = $(FLOW_DIR)/3_global.log
PLACED_DEF     = $(FLOW_DIR)/3_place.def
FINAL_DEF      = $(FLOW_DIR)/6_final.def
MACRO_LIBS_typ = $(filter-out $(firstword $(LIBS_typ)),$(LIBS_typ))

.PHONY: checks checks-test
checks: scan-flush fourstate bist-fault crossing-count macro-power
checks-test: scan-flush-test fourstate-test bist-fault-test crossing-count-test macro-power-test clock-report-test \
             equivalence-test

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

SCAN_FLUSH = scripts/scan_flush.sh

.PHONY: scan-flush scan-flush-test
scan-flush: $(SCAN_NETLIST)
	$(SCAN_FLUSH) $(SCAN_NETLIST) $(SCAN_LOG) $(CHECKS_DIR)/scan $(CHECK_THREADS) $(LIBS_typ)

# A copy of the netlist with chain 3 cut at its input must fail on that chain alone
scan-flush-test: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_cut
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_cut/3_place.v
	@! cmp -s $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cut/3_place.v || { echo "scan-flush-test: the cut did not apply"; exit 1; }
	@! $(SCAN_FLUSH) $(CHECKS_DIR)/scan_cut/3_place.v $(SCAN_LOG) $(CHECKS_DIR)/scan_cut $(CHECK_THREADS) $(LIBS_typ) \
	  > $(CHECKS_DIR)/scan_flush_test.log 2>&1
	@grep -q "^scan chain 3: expected [0-9]* flops, pattern never arrives intact" $(CHECKS_DIR)/scan_flush_test.log
	@grep -q "^SCAN FLUSH FAIL: 1 of 8 chains" $(CHECKS_DIR)/scan_flush_test.log
	@echo "scan-flush-test: the cut chain fails as expected"

# ----------------------------------------------------------------------
# Four-state reset check of the RTL
# ----------------------------------------------------------------------

FOURSTATE = FOURSTATE_RUN="$(FOURSTATE_RUN)" scripts/fourstate.sh

.PHONY: fourstate fourstate-test
fourstate:
	$(FOURSTATE) $(CHECKS_DIR)/fourstate

# The sensor ring's write pointer without its reset must show up as unknown
fourstate-test:
	@mkdir -p $(CHECKS_DIR)
	@! $(FOURSTATE) $(CHECKS_DIR)/fourstate_bad tests/cases/fourstate_write_pointer_reset.patch \
	  > $(CHECKS_DIR)/fourstate_test.log 2>&1
	@grep -q "^unknown after reset: u_sensor_ring.write_pointer" $(CHECKS_DIR)/fourstate_test.log
	@echo "fourstate-test: the missing reset fails as expected"

# ----------------------------------------------------------------------
# Self-test against a stuck cell in every tile macro
# ----------------------------------------------------------------------

BIST_FAULT = scripts/bist_fault.sh

.PHONY: bist-fault bist-fault-test
bist-fault:
	$(BIST_FAULT) $(CHECKS_DIR)/bist_fault

# A self-test that never reads must miss the stuck cells
bist-fault-test:
	@mkdir -p $(CHECKS_DIR)
	@! $(BIST_FAULT) $(CHECKS_DIR)/bist_fault_bad tests/cases/mbist_no_read.patch \
	  > $(CHECKS_DIR)/bist_fault_test.log 2>&1
	@grep -q "ERROR self-test result with faulty tile macros: address 0003 reads 0000ffff" $(CHECKS_DIR)/bist_fault_test.log
	@echo "bist-fault-test: the self-test without reads fails as expected"

# ----------------------------------------------------------------------
# Wires between the bands against the crossing's tracks
# ----------------------------------------------------------------------

CROSSING_COUNT = python3 scripts/crossing_count.py

.PHONY: crossing-count crossing-count-test
crossing-count: $(PLACED_DEF)
	$(CROSSING_COUNT) $(PLACED_DEF) $(TECH_LEF) $(MACRO_LEFS)

# Core values bank 3 moved east leaves too few tracks in the east crossing
crossing-count-test: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)/crossing_narrow
	sed -f tests/cases/crossing_narrow.sed $(PLACED_DEF) > $(CHECKS_DIR)/crossing_narrow/3_place.def
	@! cmp -s $(PLACED_DEF) $(CHECKS_DIR)/crossing_narrow/3_place.def || { echo "crossing-count-test: the move did not apply"; exit 1; }
	@! $(CROSSING_COUNT) $(CHECKS_DIR)/crossing_narrow/3_place.def $(TECH_LEF) $(MACRO_LEFS) > $(CHECKS_DIR)/crossing_count_test.log
	@grep -q "^crossing count: the east crossing needs [0-9]* tracks and has [0-9]*" $(CHECKS_DIR)/crossing_count_test.log
	@echo "crossing-count-test: the narrow gap fails as expected"

# ----------------------------------------------------------------------
# Idle memory port power for the power settings
# ----------------------------------------------------------------------

MACRO_POWER = python3 scripts/macro_power.py

.PHONY: macro-power macro-power-test
macro-power:
	$(MACRO_POWER) $(MACRO_LIBS_typ)

# A view whose clock pin has no read energy must stop the figures
macro-power-test:
	@mkdir -p $(CHECKS_DIR)
	@! $(MACRO_POWER) $(filter-out %RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib,$(MACRO_LIBS_typ)) \
	  tests/cases/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_no_read.lib > $(CHECKS_DIR)/macro_power_test.log
	@grep -q "^macro power: pin A_CLK has no internal_power for a read alone" $(CHECKS_DIR)/macro_power_test.log
	@echo "macro-power-test: the view without read energy fails as expected"

# ----------------------------------------------------------------------
# Utilization, skew and insertion delay of the routed layout
# ----------------------------------------------------------------------

CLOCK_REPORT = $(LAYOUT_RUN) scripts/clock_report.tcl

.PHONY: clock-report clock-report-test
clock-report: THREADS = $(CHECK_THREADS)
clock-report: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	CLOCK_REPORT_LAYOUT=$(FINAL_DEF) CLOCK_REPORT_DIR=$(CHECKS_DIR) $(CLOCK_REPORT) > $(CHECKS_DIR)/clock_report.log 2>&1 || { tail -20 $(CHECKS_DIR)/clock_report.log; exit 1; }
	@sed -n '/^parasitics:/,$$p' $(CHECKS_DIR)/clock_report.log | grep -v "^\[" 

# The placed layout has no clock tree, so every clock must fail
clock-report-test: THREADS = $(CHECK_THREADS)
clock-report-test: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	@! CLOCK_REPORT_LAYOUT=$(PLACED_DEF) CLOCK_REPORT_DIR=$(CHECKS_DIR) $(CLOCK_REPORT) > $(CHECKS_DIR)/clock_report_test.log 2>&1
	@grep -q "^clock clk_core has no tree" $(CHECKS_DIR)/clock_report_test.log
	@grep -q "^clock report: FAIL" $(CHECKS_DIR)/clock_report_test.log
	@echo "clock-report-test: the layout without a tree fails as expected"

# ----------------------------------------------------------------------
# Pictures of each rail's static drop, and the workload's unit power, from the last whole sign-off run
# ----------------------------------------------------------------------

SIGNOFF_RUN_DIR = $(BUILD)/signoff/dewarp
SIGNOFF_IR      = $(SIGNOFF_RUN_DIR)/ir
IR_SUPPLY ?= 1.2
DIE_SIZE   = $(shell awk '/^DIEAREA/ {printf "%.2f %.2f", $$7 / 1000, $$8 / 1000}' $(FINAL_DEF))

.PHONY: ir-maps
ir-maps: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(SIGNOFF_IR)/$$net.voltage.csv $(DIE_SIZE) $(IR_SUPPLY) $(CHECKS_DIR)/ir_$$net.png || exit 1; \
	done

.PHONY: virus-activity
virus-activity:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/virus_activity.py $(SIGNOFF_RUN_DIR) | tee $(CHECKS_DIR)/virus_activity.log
