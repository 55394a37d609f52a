# ----------------------------------------------------------------------
# checks.mk
# The project's own checks and their failing cases
# ----------------------------------------------------------------------

CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 3

SCAN_NETLIST   = $(FLOW_DIR)/3_place.v
FINAL_NETLIST  = $(FLOW_DIR)/6_final.v

# The clock tree stage stitches the chains again, so a netlist after it takes the chain lengths from that
# stage's log
SCAN_LOG       = $(if $(filter $(FLOW_DIR)/3_place.v,$(SCAN_NETLIST)),$(FLOW_DIR)/3_place.log,$(FLOW_DIR)/4_cts.log)
PLACED_DEF     = $(FLOW_DIR)/3_place.def
FINAL_DEF      = $(FLOW_DIR)/6_final.def
CELL_LIB_typ   = $(firstword $(LIBS_typ))
MACRO_LIBS_typ = $(filter-out $(CELL_LIB_typ),$(LIBS_typ))

.PHONY: checks checks-test
checks: scan-flush fourstate fourstate-netlist bist-fault bist-fault-final crossing-count macro-power check-trunk-final \
        check-scan-final seam-drc
checks-test: scan-flush-test fourstate-test fourstate-netlist-test bist-fault-test bist-fault-final-test crossing-count-test macro-power-test \
             clock-report-test views-check-test equivalence-test ir-maps-test check-trunk-test check-spares-final-test \
             check-scan-test seam-drc-test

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
# Four-state reset check of the RTL and of a netlist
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

# The same on a netlist, from unknown flops, with the final one as default
FOURSTATE_NETLIST ?= $(FINAL_NETLIST)
FOURSTATE_BAD      = $(CHECKS_DIR)/fourstate_netlist_bad

.PHONY: fourstate-netlist fourstate-netlist-test
fourstate-netlist: $(FOURSTATE_NETLIST)
	$(FOURSTATE) --netlist $(FOURSTATE_NETLIST) $(CHECKS_DIR)/fourstate_netlist

# A copy of the netlist with the resets of a write pointer bit, the command strobe and out_valid tied
# inactive must show all three unknown in reset; the write pointer bit, which holds its value, stays
# unknown after every reset, while the other two load known values at the first clock edge
fourstate-netlist-test: $(FOURSTATE_NETLIST)
	@mkdir -p $(FOURSTATE_BAD)
	sed -f tests/cases/fourstate_reset_tied_netlist.sed $(FOURSTATE_NETLIST) > $(FOURSTATE_BAD)/6_final.v
	@! cmp -s $(FOURSTATE_NETLIST) $(FOURSTATE_BAD)/6_final.v || { echo "fourstate-netlist-test: the tie did not apply"; exit 1; }
	@! $(FOURSTATE) --netlist $(FOURSTATE_BAD)/6_final.v $(FOURSTATE_BAD)/run > $(CHECKS_DIR)/fourstate_netlist_test.log 2>&1
	@grep -q "^unknown after reset: u_sensor_ring.write_pointer\[0\]$$" $(CHECKS_DIR)/fourstate_netlist_test.log
	@grep -q "^unknown after reset: u_reg_port.command_valid$$" $(CHECKS_DIR)/fourstate_netlist_test.log
	@grep -q "^unknown after reset: out_valid$$" $(CHECKS_DIR)/fourstate_netlist_test.log
	@grep -q ": in reset: 3 control signals unknown$$" $(CHECKS_DIR)/fourstate_netlist_test.log
	@grep -q ": rst_reg_n: 1 control signals unknown$$" $(CHECKS_DIR)/fourstate_netlist_test.log
	@grep -q "^fourstate: FAIL (simulator exit 1," $(CHECKS_DIR)/fourstate_netlist_test.log
	@echo "fourstate-netlist-test: the tied resets fail as expected"

# ----------------------------------------------------------------------
# Self-test against a stuck cell in every tile macro
# ----------------------------------------------------------------------

BIST_FAULT = scripts/bist_fault.sh
BIST_FAULT_NETLIST = GATESIM_RUN="$(GATESIM_RUN)" GATESIM_RANDOM="$(GATESIM_RANDOM)" $(BIST_FAULT) --netlist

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

# The same on the final netlist, from unknown flops and from two random starts
.PHONY: bist-fault-final bist-fault-final-test
bist-fault-final: $(FINAL_NETLIST)
	$(BIST_FAULT_NETLIST) $(FINAL_NETLIST) $(CELL_LIB_typ) $(CHECKS_DIR)/bist_fault_final

# A copy of the netlist with the read strobe's flop tied low must miss the stuck cells
bist-fault-final-test: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bist_fault_final_bad
	sed -f tests/cases/mbist_no_read_netlist.sed $(FINAL_NETLIST) > $(CHECKS_DIR)/bist_fault_final_bad/6_final.v
	@! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/bist_fault_final_bad/6_final.v || { echo "bist-fault-final-test: the tie did not apply"; exit 1; }
	@! $(BIST_FAULT_NETLIST) $(CHECKS_DIR)/bist_fault_final_bad/6_final.v $(CELL_LIB_typ) $(CHECKS_DIR)/bist_fault_final_bad/run \
	  > $(CHECKS_DIR)/bist_fault_final_test.log 2>&1
	@grep -q "ERROR self-test result with faulty tile macros: address 0003 reads 0000ffff" $(CHECKS_DIR)/bist_fault_final_test.log
	@grep -q "^bist-fault: FAIL (start unknown," $(CHECKS_DIR)/bist_fault_final_test.log
	@grep -q "^bist-fault: FAIL (start 1," $(CHECKS_DIR)/bist_fault_final_test.log
	@echo "bist-fault-final-test: the netlist without reads fails as expected"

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
MEMORY_SHARES = $(ANALYSIS_DIR)/memory_ports.csv

.PHONY: macro-power macro-power-test
macro-power: $(ANALYSIS_DIR)/register_activity_summary.txt
	$(MACRO_POWER) $(MEMORY_SHARES) $(MACRO_LIBS_typ)

# A view whose clock pin has no read energy must stop the figures, and so must a port without a measured share
macro-power-test: $(ANALYSIS_DIR)/register_activity_summary.txt
	@mkdir -p $(CHECKS_DIR)
	@! $(MACRO_POWER) $(MEMORY_SHARES) $(filter-out %RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib,$(MACRO_LIBS_typ)) \
	  tests/cases/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_no_read.lib > $(CHECKS_DIR)/macro_power_test.log
	@grep -q "^macro power: pin A_CLK has no internal_power for a read alone" $(CHECKS_DIR)/macro_power_test.log
	@grep -v "RM_IHPSG13_1P_256x32" $(MEMORY_SHARES) > $(CHECKS_DIR)/memory_ports_no_tile.csv
	@! $(MACRO_POWER) $(CHECKS_DIR)/memory_ports_no_tile.csv $(MACRO_LIBS_typ) > $(CHECKS_DIR)/macro_power_test_shares.log
	@grep -q "^macro power: no measured access share for RM_IHPSG13_1P_256x32_c2_bm_bist port A" $(CHECKS_DIR)/macro_power_test_shares.log
	@echo "macro-power-test: the view without read energy and the port without a share fail as expected"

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
# Hand-off views read back against the layout and the port budgets
# ----------------------------------------------------------------------

READ_VIEWS      = python3 scripts/read_views.py
READ_VIEWS_GDS  = $(PYTHON_EXE) scripts/read_views.py
VIEWS_TIMER     = $(LAYOUT_RUN) scripts/read_views.tcl
NETLIST_TIMER   = $(TIMER_RUN) scripts/read_views.tcl
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
TIMER_MESSAGES  = \[(WARNING|ERROR) STA-

.PHONY: views-check views-check-abstract views-check-test
views-check: views-check-abstract $(foreach c,$(VIEW_CORNERS),views-check-model-$(c)) \
             $(foreach m,$(MODES),$(foreach c,$(VIEW_CORNERS),views-check-netlist-$(m)-$(c)))

# Pins and obstructions of the abstract, and the GDS's outline and pins, against the final DEF
views-check-abstract: $(FINAL_DEF) $(VIEWS_LEF) $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(READ_VIEWS_GDS) abstract $(FINAL_DEF) $(VIEWS_LEF) $(TECH_LEF) $(LIMITS) \
	  --gds $(FLOW_DIR)/6_final.gds --layer-map $(KLAYOUT_MAP) | tee $(VIEWS_CHECK_DIR)/abstract.log

# The timing model of one corner in a plain top, its ports held to the budgets of the limits and the
# configuration, and to the flat netlist's slack: never above it, nor more than the tolerance below it
VIEWS_MODEL_TOLERANCE ?= 0.050
export VIEWS_MODEL_TOLERANCE

views-check-model-%: THREADS = $(CHECK_THREADS)
views-check-model-%: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_LEF) $(call VIEWS_MODEL_SDC,%) \
                     $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	@mkdir -p $(VIEWS_CHECK_DIR)/$*
	$(READ_VIEWS) budgets $< $(VIEWS_LEF) $(LIMITS) $(CONFIG) $(call VIEWS_MODEL_SDC,$*) $(VIEWS_CHECK_DIR)/$* \
	  | tee $(VIEWS_CHECK_DIR)/budgets_$*.log
	VIEWS_CHECK_STEP=flat VIEW_CORNER=$* VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/$* \
	  $(VIEWS_TIMER) > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }
	@if grep -E '$(TIMER_MESSAGES)' $(VIEWS_CHECK_DIR)/flat_$*.log; then echo "views check: the timer warned"; exit 1; fi
	@grep -E "^flat" $(VIEWS_CHECK_DIR)/flat_$*.log
	VIEWS_CHECK_STEP=model VIEW_CORNER=$* VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/$* \
	  $(VIEWS_TIMER) > $(VIEWS_CHECK_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/model_$*.log; exit 1; }
	@if grep -E '$(TIMER_MESSAGES)' $(VIEWS_CHECK_DIR)/model_$*.log; then echo "views check: the timer warned"; exit 1; fi
	@grep -E "^(model|views check)" $(VIEWS_CHECK_DIR)/model_$*.log

# The final netlist with one corner's parasitics and one mode's constraints of that corner, whose worst
# setup and hold must lie within 10 ps of the last whole sign-off run's; timed in OpenSTA, as the
# sign-off times it (TIMER_RUN in tools/tools.mk)
SIGNOFF_REPORT          ?= $(SIGNOFF_RUN_DIR)/report.json
VIEWS_NETLIST_TOLERANCE ?= 0.010

views-check-netlist-%: THREADS = $(CHECK_THREADS)
views-check-netlist-%: $(VIEW_FILES)
	@mkdir -p $(VIEWS_CHECK_DIR)
	SIGNOFF_SLACK="$$(python3 scripts/signoff_slack.py $(SIGNOFF_REPORT) $(subst -, ,$*))" || exit 1; \
	VIEWS_CHECK_STEP=netlist VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) SIGNOFF_SLACK="$$SIGNOFF_SLACK" VIEWS_NETLIST_TOLERANCE=$(VIEWS_NETLIST_TOLERANCE) \
	  $(NETLIST_TIMER) > $(VIEWS_CHECK_DIR)/netlist_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_DIR)/netlist_$*.log; exit 1; }
	@if grep -E '$(TIMER_MESSAGES)|$(UNMATCHED)' $(VIEWS_CHECK_DIR)/netlist_$*.log; then echo "views check: the timer warned"; exit 1; fi
	@grep -E "^(spef|netlist|views check)" $(VIEWS_CHECK_DIR)/netlist_$*.log

# Pin out_valid moved in the abstract must fail the abstract; moved in the DEF and the abstract alike, it must
# fail the GDS alone; an output budget of 8 ns must fail the output stream's ports in the timing model, and a
# model whose time unit is a thousand times too short must fail against the flat netlist
VIEWS_BAD = $(VIEWS_CHECK_DIR)/bad

views-check-test: THREADS = $(CHECK_THREADS)
views-check-test: $(FINAL_DEF) $(VIEWS_LEF) $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(call VIEWS_MODEL_SDC,slow) \
                  $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef
	@mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/lef_pin_moved.sed $(VIEWS_LEF) > $(VIEWS_BAD)/$(DESIGN_TOP).lef
	sed -f tests/cases/def_pin_moved.sed $(FINAL_DEF) > $(VIEWS_BAD)/6_final.def
	sed -f tests/cases/limits_out_tight.sed $(LIMITS) > $(VIEWS_BAD)/limits.toml
	@! cmp -s $(VIEWS_LEF) $(VIEWS_BAD)/$(DESIGN_TOP).lef || { echo "views-check-test: the LEF move did not apply"; exit 1; }
	@! cmp -s $(FINAL_DEF) $(VIEWS_BAD)/6_final.def || { echo "views-check-test: the DEF move did not apply"; exit 1; }
	@! cmp -s $(LIMITS) $(VIEWS_BAD)/limits.toml || { echo "views-check-test: the budget did not change"; exit 1; }

	@! $(READ_VIEWS_GDS) abstract $(FINAL_DEF) $(VIEWS_BAD)/$(DESIGN_TOP).lef $(TECH_LEF) $(LIMITS) \
	  > $(VIEWS_BAD)/lef_pin_moved.log
	@grep -q "^views check: pin out_valid: DEF shape on Metal3 at .* is not in the LEF" $(VIEWS_BAD)/lef_pin_moved.log
	@grep -q "^views check: FAIL (2 problems in the abstract)" $(VIEWS_BAD)/lef_pin_moved.log

	@! $(READ_VIEWS_GDS) abstract $(VIEWS_BAD)/6_final.def $(VIEWS_BAD)/$(DESIGN_TOP).lef $(TECH_LEF) $(LIMITS) \
	  --gds $(FLOW_DIR)/6_final.gds --layer-map $(KLAYOUT_MAP) > $(VIEWS_BAD)/gds_pin_moved.log
	@grep -q "^views check: GDS has no Metal3 pin shape for out_valid" $(VIEWS_BAD)/gds_pin_moved.log
	@grep -q "^views check: GDS has no label out_valid on a pin shape of its own" $(VIEWS_BAD)/gds_pin_moved.log
	@grep -q "^views check: FAIL (2 problems in the abstract)" $(VIEWS_BAD)/gds_pin_moved.log

	$(READ_VIEWS) budgets $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_LEF) $(VIEWS_BAD)/limits.toml $(CONFIG) \
	  $(call VIEWS_MODEL_SDC,slow) $(VIEWS_BAD) > $(VIEWS_BAD)/budgets.log
	VIEWS_CHECK_STEP=flat VIEW_CORNER=slow VIEWS_CHECK_DIR=$(VIEWS_BAD) $(VIEWS_TIMER) > $(VIEWS_BAD)/flat.log 2>&1
	@! VIEWS_CHECK_STEP=model VIEW_CORNER=slow VIEWS_CHECK_DIR=$(VIEWS_BAD) $(VIEWS_TIMER) > $(VIEWS_BAD)/model_tight.log 2>&1
	@grep -q "^views check: port out_valid misses its budget at slow: setup -" $(VIEWS_BAD)/model_tight.log
	@test $$(grep -c "misses its budget at slow" $(VIEWS_BAD)/model_tight.log) -eq 33

	@mkdir -p $(VIEWS_BAD)/optimistic $(VIEWS_BAD)/views
	sed -f tests/cases/model_time_unit_short.sed $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib > $(VIEWS_BAD)/views/$(DESIGN_TOP)_slow.lib
	@! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_BAD)/views/$(DESIGN_TOP)_slow.lib || { echo "views-check-test: the time unit did not change"; exit 1; }
	$(READ_VIEWS) budgets $(VIEWS_BAD)/views/$(DESIGN_TOP)_slow.lib $(VIEWS_LEF) $(LIMITS) $(CONFIG) \
	  $(call VIEWS_MODEL_SDC,slow) $(VIEWS_BAD)/optimistic > $(VIEWS_BAD)/optimistic/budgets.log
	cp $(VIEWS_BAD)/flat.tcl $(VIEWS_BAD)/optimistic/
	@! VIEWS_CHECK_STEP=model VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_BAD)/views VIEWS_CHECK_DIR=$(VIEWS_BAD)/optimistic \
	  $(VIEWS_TIMER) > $(VIEWS_BAD)/model_optimistic.log 2>&1
	@grep -q "^views check: port out_valid setup at slow: model +[0-9.]*, flat +[0-9.]*, model optimistic by" $(VIEWS_BAD)/model_optimistic.log

	@mkdir -p $(VIEWS_BAD)/views
	sed -f tests/cases/spef_capacitance_high.sed $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef > $(VIEWS_BAD)/views/$(DESIGN_TOP)_slow.spef
	@! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef $(VIEWS_BAD)/views/$(DESIGN_TOP)_slow.spef || { echo "views-check-test: the scale did not change"; exit 1; }
	ln -sf $(abspath $(VIEWS_DIR)/$(DESIGN_TOP).v $(call VIEWS_MODEL_SDC,slow)) $(VIEWS_BAD)/views/
	@! SIGNOFF_SLACK="$$(python3 scripts/signoff_slack.py $(SIGNOFF_REPORT) func slow)" VIEWS_CHECK_STEP=netlist VIEW_MODE=func \
	  VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_BAD)/views VIEWS_CHECK_DIR=$(VIEWS_BAD) VIEWS_NETLIST_TOLERANCE=$(VIEWS_NETLIST_TOLERANCE) \
	  $(NETLIST_TIMER) > $(VIEWS_BAD)/netlist_capacitance.log 2>&1
	@grep -q "^views check: func slow setup differs from the sign-off by -" $(VIEWS_BAD)/netlist_capacitance.log
	@echo "views-check-test: the moved pin, the tight budget, the optimistic model and the high capacitance fail as expected"

# ----------------------------------------------------------------------
# Pictures of each rail's static drop, and the workload's unit power, from the last whole sign-off run
# ----------------------------------------------------------------------

SIGNOFF_RUN_DIR = $(BUILD)/signoff/dewarp
SIGNOFF_IR      = $(SIGNOFF_RUN_DIR)/ir
IR_SUPPLY      ?= 1.2
IR_MAP          = python3 scripts/ir_map.py

# Like the layout picture, the maps take the DEF as it is and never rebuild it
.PHONY: ir-maps ir-maps-test run-pictures
ir-maps:
	@mkdir -p $(CHECKS_DIR)
	for net in VDD VSS; do \
	  $(IR_MAP) $(SIGNOFF_IR)/$$net.voltage.csv $(FINAL_DEF) $(LIMITS) $(IR_SUPPLY) $(CHECKS_DIR)/ir_$$net.png \
	    $(MACRO_LEFS) || exit 1; \
	done

# Node voltages without their voltage column, a tap moved off the die and a missing file must each stop
# the map before anything is drawn
IR_MAP_BAD = $(CHECKS_DIR)/ir_map_bad

ir-maps-test:
	@mkdir -p $(IR_MAP_BAD)
	@rm -f $(IR_MAP_BAD)/*.png
	sed -f tests/cases/ir_map_tap_off_die.sed $(LIMITS) > $(IR_MAP_BAD)/limits.toml
	@! cmp -s $(LIMITS) $(IR_MAP_BAD)/limits.toml || { echo "ir-maps-test: the tap did not move"; exit 1; }
	@! $(IR_MAP) tests/cases/ir_map_no_voltage.csv $(FINAL_DEF) $(LIMITS) $(IR_SUPPLY) $(IR_MAP_BAD)/column.png \
	  $(MACRO_LEFS) > $(IR_MAP_BAD)/column.log
	@grep -q "^ir map: tests/cases/ir_map_no_voltage.csv has no column Voltage$$" $(IR_MAP_BAD)/column.log
	@! $(IR_MAP) $(SIGNOFF_IR)/VSS.voltage.csv $(FINAL_DEF) $(IR_MAP_BAD)/limits.toml $(IR_SUPPLY) $(IR_MAP_BAD)/tap.png \
	  $(MACRO_LEFS) > $(IR_MAP_BAD)/tap.log
	@grep -q "^ir map: VSS tap on TopMetal1 at (2250.6, 2859.76) um lies off the die$$" $(IR_MAP_BAD)/tap.log
	@! $(IR_MAP) $(IR_MAP_BAD)/VDD.voltage.csv $(FINAL_DEF) $(LIMITS) $(IR_SUPPLY) $(IR_MAP_BAD)/missing.png \
	  $(MACRO_LEFS) > $(IR_MAP_BAD)/missing.log
	@grep -q "^ir map: no node voltages " $(IR_MAP_BAD)/missing.log
	@! ls $(IR_MAP_BAD)/*.png 2> /dev/null || { echo "ir-maps-test: a map was drawn"; exit 1; }
	@echo "ir-maps-test: the missing column, the tap off the die and the missing file fail as expected"

# The pictures that the documents show, redrawn in runs/
run-pictures: ir-maps final-picture
	cp $(CHECKS_DIR)/ir_VDD.png $(CHECKS_DIR)/ir_VSS.png $(FLOW_DIR)/layout.png runs/

.PHONY: virus-activity virus-activity-test
virus-activity:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/virus_activity.py $(SIGNOFF_RUN_DIR) | tee $(CHECKS_DIR)/virus_activity.log

# Activity without the divisor's registers must stop the operand table
VIRUS_BAD_DIR = $(CHECKS_DIR)/virus_activity_bad

virus-activity-test:
	@mkdir -p $(VIRUS_BAD_DIR)/power $(VIRUS_BAD_DIR)/activity
	ln -sf $(abspath $(SIGNOFF_RUN_DIR)/power/instances.tsv) $(VIRUS_BAD_DIR)/power/instances.tsv
	grep -v -F 'u_locator.u_blend.area\[' $(SIGNOFF_RUN_DIR)/activity/activity.tcl > $(VIRUS_BAD_DIR)/activity/activity.tcl
	@! cmp -s $(SIGNOFF_RUN_DIR)/activity/activity.tcl $(VIRUS_BAD_DIR)/activity/activity.tcl || { echo "virus-activity-test: nothing was removed"; exit 1; }
	@! python3 scripts/virus_activity.py $(VIRUS_BAD_DIR) > $(CHECKS_DIR)/virus_activity_test.log
	@grep -q "has no register of locator divisor$$" $(CHECKS_DIR)/virus_activity_test.log
	@echo "virus-activity-test: the activity without the divisor fails as expected"

# ----------------------------------------------------------------------
# Metal5 over the tiers and the edge strips in global route
# ----------------------------------------------------------------------

.PHONY: metal5-use
metal5-use: THREADS = $(CHECK_THREADS)
metal5-use: $(FLOW_DIR)/5_1_global_route.odb
	@mkdir -p $(CHECKS_DIR)
	METAL5_USE_LAYOUT=$< $(LAYOUT_RUN) scripts/metal5_use.tcl > $(CHECKS_DIR)/metal5_use.log 2>&1 || { tail -5 $(CHECKS_DIR)/metal5_use.log; exit 1; }
	@grep "^metal5 use" $(CHECKS_DIR)/metal5_use.log

# ----------------------------------------------------------------------
# Clock tree power by bin, over the die and along the memories' pin sides
# ----------------------------------------------------------------------

.PHONY: clock-density
clock-density:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/clock_density.py $(FINAL_DEF) $(SIGNOFF_RUN_DIR)/power/instances.tsv $(CELL_LEF) $(MACRO_LEFS) \
	  | tee $(CHECKS_DIR)/clock_density.log

# ----------------------------------------------------------------------
# Kit rules between neighbouring memories
# ----------------------------------------------------------------------

# The sign-off's drc takes each of the kit's memories as a black box, so one memory's shapes are never
# checked against its neighbour's; this runs the kit's main and extra decks over every gap between two
# memories of the routed layout
SEAM_DRC = $(PYTHON_EXE) scripts/seam_drc.py

.PHONY: seam-drc seam-drc-test
seam-drc: $(FINAL_DEF) $(FLOW_DIR)/6_final.gds
	$(SEAM_DRC) $(FINAL_DEF) $(FLOW_DIR)/6_final.gds $(CHECKS_DIR)/seam_drc $(MACRO_LEFS)

# Abutted memories: a dual-port beside a single-port one breaks Metal3 width and spacing, two
# single-port ones Metal1 spacing; a memory 4 um above another passes
seam-drc-test:
	@mkdir -p $(CHECKS_DIR)/seam_drc_test
	$(SEAM_DRC) --compose tests/cases/seam_abutted.def $(CHECKS_DIR)/seam_drc_test/abutted.gds $(CHECKS_DIR)/seam_drc_test $(MACRO_LEFS)
	@! $(SEAM_DRC) tests/cases/seam_abutted.def $(CHECKS_DIR)/seam_drc_test/abutted.gds $(CHECKS_DIR)/seam_drc_test $(MACRO_LEFS) \
	  > $(CHECKS_DIR)/seam_drc_test.log 2>&1 || { cat $(CHECKS_DIR)/seam_drc_test.log; exit 1; }
	@grep -q "^FAIL sensor_ring_bank_1 | tile_cache_bank_0, gap 0.00 um, .*: M3.a [0-9]*, M3.b [0-9]*" $(CHECKS_DIR)/seam_drc_test.log
	@grep -q "^FAIL tile_cache_bank_2 | tile_cache_bank_3, gap 0.00 um, .*: M1.b [0-9]*" $(CHECKS_DIR)/seam_drc_test.log
	@grep -q "^pass tile_cache_bank_0 | value_ring_bank_3, gap 4.00 um" $(CHECKS_DIR)/seam_drc_test.log
	@grep -q "^seam-drc: 2 of [0-9]* windows fail" $(CHECKS_DIR)/seam_drc_test.log
	@echo "seam-drc-test: the abutted memories fail as expected"
