# ----------------------------------------------------------------------
# analysis.mk
# Register activity of the RTL and standard-cell area of a layout
# ----------------------------------------------------------------------

ANALYSIS_DIR       ?= $(BUILD)/analysis
ANALYSIS_DESIGN    ?= design.json
ANALYSIS_JOBS      ?= 3
ANALYSIS_WINDOW_NS ?= 50000
ANALYSIS_EOL       ?= 2
ANALYSIS_MODELS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

ANALYSIS_FIELD  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(ANALYSIS_DESIGN))
ANALYSIS_RTL   := $(call ANALYSIS_FIELD,["files"])
ANALYSIS_MACRO := $(call ANALYSIS_FIELD,["macros"])
ANALYSIS_BENCH := $(call ANALYSIS_FIELD,["bench"]["files"])
ANALYSIS_TOOLS  = scripts/register_groups.py scripts/register_groups.ys scripts/activity_probe.py
ANALYSIS_SIM    = $(ANALYSIS_DIR)/obj/activity

.PHONY: register-activity register-activity-test

register-activity: $(ANALYSIS_DIR)/register_activity_summary.txt
	@cat $<

# Register groups and memory ports from Yosys
$(ANALYSIS_DIR)/register_groups.json: $(ANALYSIS_DESIGN) $(ANALYSIS_RTL) scripts/register_groups.py scripts/register_groups.ys
	@mkdir -p $(ANALYSIS_DIR)
	python3 scripts/register_groups.py $(ANALYSIS_DIR) --design $(ANALYSIS_DESIGN)

# The probe top around the bench
$(ANALYSIS_DIR)/activity_probe.sv: $(ANALYSIS_DIR)/register_groups.json scripts/activity_probe.py
	python3 scripts/activity_probe.py $< $@

# Built as the sign-off runs the bench: Verilator, the kit's memory models, own models of the kit cells
$(ANALYSIS_SIM): $(ANALYSIS_DIR)/activity_probe.sv $(ANALYSIS_RTL) $(ANALYSIS_BENCH) \
                 tests/unit/clock_gate_cell_model.sv tests/bist_fault/clock_mux_cell_model.sv
	@{ echo "-DFUNCTIONAL"; \
	   DESIGN_JSON=$(ANALYSIS_DESIGN) scripts/rtl_files.sh $(ANALYSIS_DIR); \
	   echo "$(CURDIR)/tests/bist_fault/clock_mux_cell_model.sv"; \
	   for macro in $(ANALYSIS_MACRO); do echo "$(ANALYSIS_MODELS)/$$macro.v"; done; \
	   echo "$(ANALYSIS_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	   echo "$(ANALYSIS_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	   echo "$(CURDIR)/tests/unit/clock_gate_cell_model.sv"; \
	   for file in $(ANALYSIS_BENCH); do echo "$(CURDIR)/$$file"; done; \
	   echo "$(abspath $(ANALYSIS_DIR)/activity_probe.sv)"; } > $(ANALYSIS_DIR)/files.f
	@echo "register-activity: building the probe top ($(ANALYSIS_JOBS) jobs, log $(ANALYSIS_DIR)/build.log)"
	@start=$$(date +%s); \
	verilator --binary --timing -j $(ANALYSIS_JOBS) --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module activity_top --Mdir $(ANALYSIS_DIR)/obj -o activity -f $(ANALYSIS_DIR)/files.f \
	  > $(ANALYSIS_DIR)/build.log 2>&1 \
	  || { tail -20 $(ANALYSIS_DIR)/build.log; echo "register-activity: FAIL (build, log $(ANALYSIS_DIR)/build.log)"; exit 1; }; \
	echo "register-activity: build took $$(( $$(date +%s) - start )) s"

# Power window: the virus run prints virus_start_ns and virus_end_ns; a second run counts between them.
# Both runs must pass and print the same window.
$(ANALYSIS_DIR)/counts_virus.txt: $(ANALYSIS_SIM)
	@rm -f $@
	@start=$$(date +%s); \
	$(ANALYSIS_SIM) +test=virus +activity_run=virus_window +activity_counts=$(ANALYSIS_DIR)/counts_virus_window.txt \
	  > $(ANALYSIS_DIR)/virus_window.log 2>&1 || true; \
	grep -qx "BENCH PASS" $(ANALYSIS_DIR)/virus_window.log \
	  || { echo "register-activity: FAIL (virus run, log $(ANALYSIS_DIR)/virus_window.log)"; exit 1; }; \
	window_start=$$(sed -n 's/^FIGURE virus_start_ns \([0-9][0-9]*\)$$/\1/p' $(ANALYSIS_DIR)/virus_window.log); \
	window_end=$$(sed -n 's/^FIGURE virus_end_ns \([0-9][0-9]*\)$$/\1/p' $(ANALYSIS_DIR)/virus_window.log); \
	if [ -z "$$window_start" ] || [ -z "$$window_end" ]; then \
	  echo "register-activity: FAIL (no virus_start_ns or virus_end_ns in $(ANALYSIS_DIR)/virus_window.log)"; exit 1; fi; \
	echo "register-activity: power window $$window_start ns to $$window_end ns"; \
	$(ANALYSIS_SIM) +test=virus +activity_run=virus +activity_start_ns=$$window_start +activity_end_ns=$$window_end \
	  +activity_counts=$@.part > $(ANALYSIS_DIR)/virus.log 2>&1 || true; \
	grep -qx "BENCH PASS" $(ANALYSIS_DIR)/virus.log \
	  || { echo "register-activity: FAIL (virus run, log $(ANALYSIS_DIR)/virus.log)"; exit 1; }; \
	cmp -s <(grep "^FIGURE" $(ANALYSIS_DIR)/virus_window.log) <(grep "^FIGURE" $(ANALYSIS_DIR)/virus.log) \
	  || { echo "register-activity: FAIL (the two virus runs printed different figures)"; exit 1; }; \
	mv $@.part $@; \
	echo "register-activity: virus runs took $$(( $$(date +%s) - start )) s"

# Reference-frame window: from the clk_core edge at which output row $(ANALYSIS_EOL) is accepted; the probe
# ends the run after it
$(ANALYSIS_DIR)/counts_frame.txt: $(ANALYSIS_SIM)
	@rm -f $@
	@start=$$(date +%s); \
	$(ANALYSIS_SIM) +test=frame +activity_run=frame +activity_eol=$(ANALYSIS_EOL) +activity_length_ns=$(ANALYSIS_WINDOW_NS) \
	  +activity_counts=$@.part > $(ANALYSIS_DIR)/frame.log 2>&1 || true; \
	if ! grep -q "^ACTIVITY window done" $(ANALYSIS_DIR)/frame.log || grep -q "ERROR\|BENCH FAIL" $(ANALYSIS_DIR)/frame.log; then \
	  echo "register-activity: FAIL (frame run, log $(ANALYSIS_DIR)/frame.log)"; exit 1; fi; \
	grep "^ACTIVITY window " $(ANALYSIS_DIR)/frame.log | head -1 | sed 's/^ACTIVITY/register-activity: frame/'; \
	mv $@.part $@; \
	echo "register-activity: frame run took $$(( $$(date +%s) - start )) s"

$(ANALYSIS_DIR)/register_activity_summary.txt: $(ANALYSIS_DIR)/register_groups.json $(ANALYSIS_DIR)/counts_virus.txt \
                                               $(ANALYSIS_DIR)/counts_frame.txt scripts/register_activity.py
	python3 scripts/register_activity.py $(ANALYSIS_DIR)/register_groups.json $(ANALYSIS_DIR)/counts_virus.txt \
	  $(ANALYSIS_DIR)/counts_frame.txt $(ANALYSIS_DIR) --power-log $(ANALYSIS_DIR)/virus.log \
	  --window-ns $(ANALYSIS_WINDOW_NS) --eol $(ANALYSIS_EOL) > $(ANALYSIS_DIR)/register_activity.log \
	  || { cat $(ANALYSIS_DIR)/register_activity.log; exit 1; }

# ----------------------------------------------------------------------
# The table tool's refusals, on a small groups file of three groups, two nested clock gates and two ports
# ----------------------------------------------------------------------

ANALYSIS_TEST = $(ANALYSIS_DIR)/test
ANALYSIS_CASE = tests/cases/activity_groups_small.json
ANALYSIS_GOOD = tests/cases/activity_counts_small.txt
ANALYSIS_BAD  = tests/cases/activity_counts_bad.txt

register-activity-test:
	@rm -rf $(ANALYSIS_TEST)
	@mkdir -p $(ANALYSIS_TEST)
	@python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_GOOD) $(ANALYSIS_GOOD) $(ANALYSIS_TEST)/good \
	  > $(ANALYSIS_TEST)/good.log || { cat $(ANALYSIS_TEST)/good.log; echo "register-activity-test: the good counts were refused"; exit 1; }
	@test -s $(ANALYSIS_TEST)/good/register_groups.csv
	@tr -d '\r' < $(ANALYSIS_TEST)/good/clock_gates.csv | grep -qx "u_unit,u_unit.u_inner_gate,u_unit.u_gate,16,0.3000,0.3000" \
	  || { echo "register-activity-test: wrong row for the nested gate in clock_gates.csv"; exit 1; }
	@grep -q "^block  *28  *24  *0.857  *0.283  *0.283$$" $(ANALYSIS_TEST)/good/register_activity_summary.txt \
	  || { echo "register-activity-test: wrong block line in the clock gating table"; exit 1; }
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_GOOD) $(ANALYSIS_BAD) $(ANALYSIS_TEST)/bad \
	  > $(ANALYSIS_TEST)/bad.log
	@grep -q "activity_counts_bad.txt: refused" $(ANALYSIS_TEST)/bad.log
	@grep -q "^  misses group 1 u_unit.beta$$" $(ANALYSIS_TEST)/bad.log
	@grep -q "^  line 14 does not parse: 'group 2 u_unit.gamma 10'$$" $(ANALYSIS_TEST)/bad.log
	@grep -q "^  line 16: gate 0 u_unit.u_gate repeated$$" $(ANALYSIS_TEST)/bad.log
	@grep -q "^  misses gate 1 u_unit.u_inner_gate$$" $(ANALYSIS_TEST)/bad.log
	@! ls $(ANALYSIS_TEST)/bad/*.csv > /dev/null 2>&1 || { echo "register-activity-test: tables written from refused counts"; exit 1; }
	@sed '/^group 1 /d' $(ANALYSIS_GOOD) > $(ANALYSIS_TEST)/missing.txt
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_TEST)/missing.txt $(ANALYSIS_GOOD) \
	  $(ANALYSIS_TEST)/missing > $(ANALYSIS_TEST)/missing.log
	@grep -q "^  misses group 1 u_unit.beta$$" $(ANALYSIS_TEST)/missing.log
	@sed 's/^end$$/edges clk_core 6000 extra\nend/' $(ANALYSIS_GOOD) > $(ANALYSIS_TEST)/unparsed.txt
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_TEST)/unparsed.txt $(ANALYSIS_GOOD) \
	  $(ANALYSIS_TEST)/unparsed > $(ANALYSIS_TEST)/unparsed.log
	@grep -q "does not parse: 'edges clk_core 6000 extra'$$" $(ANALYSIS_TEST)/unparsed.log
	@sed '/^gate 1 /d' $(ANALYSIS_GOOD) > $(ANALYSIS_TEST)/missing_gate.txt
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_GOOD) $(ANALYSIS_TEST)/missing_gate.txt \
	  $(ANALYSIS_TEST)/missing_gate > $(ANALYSIS_TEST)/missing_gate.log
	@grep -q "^  misses gate 1 u_unit.u_inner_gate$$" $(ANALYSIS_TEST)/missing_gate.log
	@sed 's/^\(gate 1 .*\) 0$$/\1 3/' $(ANALYSIS_GOOD) > $(ANALYSIS_TEST)/disagree.txt
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_TEST)/disagree.txt $(ANALYSIS_GOOD) \
	  $(ANALYSIS_TEST)/disagree > $(ANALYSIS_TEST)/disagree.log
	@grep -q "^  gate 1 u_unit.u_inner_gate: at 3 edges the gated clock did not follow the latched enable$$" \
	  $(ANALYSIS_TEST)/disagree.log
	@sed 's/^gate 1 u_unit.u_inner_gate 1800 /gate 1 u_unit.u_inner_gate 2500 /' $(ANALYSIS_GOOD) > $(ANALYSIS_TEST)/stopped.txt
	@! python3 scripts/register_activity.py $(ANALYSIS_CASE) $(ANALYSIS_TEST)/stopped.txt $(ANALYSIS_GOOD) \
	  $(ANALYSIS_TEST)/stopped > $(ANALYSIS_TEST)/stopped.log
	@grep -q "^  gate 1 u_unit.u_inner_gate: 2500 edges stopped and 4200 passed, not the 6000 edges$$" $(ANALYSIS_TEST)/stopped.log
	@grep -q "^  group 1 u_unit.beta holds at 2000 edges, fewer than the 2500 at which u_unit.u_inner_gate stopped$$" \
	  $(ANALYSIS_TEST)/stopped.log
	@echo "register-activity-test: counts missing a group or a gate, repeating a gate, with an unparsed line or" \
	  "with gate counts that disagree are refused as expected"

# ----------------------------------------------------------------------
# Standard-cell area of a final layout, release 3.0's unless named
# ----------------------------------------------------------------------

# Release 3.0's layout, rebuilt at its commit into its own folder: the final layout and netlist, the
# sign-off's parasitics by corner, and a synthesis that lists the registers it need not keep
RELEASE_30     ?= 16a87d8
RELEASE_30_DIR ?= $(BUILD)/release_30

.PHONY: release-30-record
release-30-record:
	rm -rf $(RELEASE_30_DIR)
	mkdir -p $(RELEASE_30_DIR)/tree $(RELEASE_30_DIR)/free
	git archive $(RELEASE_30) | tar -x -C $(RELEASE_30_DIR)/tree
	$(MAKE) -C $(RELEASE_30_DIR)/tree flow THREADS=$(THREADS)
	cd $(RELEASE_30_DIR)/tree && $(SIGNOFF) run signoff/dewarp.toml --only parasitics --out build/signoff/parasitics
	cd $(RELEASE_30_DIR)/tree/build/flow && cp 6_final.def 6_final.v $(DESIGN_TOP).synth.v synth_estimate.rpt 1_floorplan.log \
	  $(abspath $(RELEASE_30_DIR))/
	mkdir -p $(RELEASE_30_DIR)/signoff && cp -r $(RELEASE_30_DIR)/tree/build/signoff/parasitics/parasitics $(RELEASE_30_DIR)/signoff/
	SYNTH_FREE_REGISTERS=1 $(MAKE) -C $(RELEASE_30_DIR)/tree synth FLOW_DIR=build/free THREADS=$(THREADS) \
	  SYNTH_SCRIPT=$(abspath $(SYNTH_SCRIPT))
	cp $(RELEASE_30_DIR)/tree/build/free/removed.txt $(RELEASE_30_DIR)/tree/build/free/$(DESIGN_TOP).synth.v $(RELEASE_30_DIR)/free/

AREA_DIR           ?= $(ANALYSIS_DIR)/area
AREA_RECORD        ?= $(RELEASE_30_DIR)
AREA_DEF           ?= $(AREA_RECORD)/6_final.def
AREA_NETLIST       ?= $(AREA_RECORD)/6_final.v
AREA_SYNTH_NETLIST ?= $(AREA_RECORD)/$(DESIGN_TOP).synth.v
AREA_SYNTH_REPORT  ?= $(AREA_RECORD)/synth_estimate.rpt
AREA_FLOORPLAN_LOG ?= $(AREA_RECORD)/1_floorplan.log
# The scan flop that the layout's own settings name, release 3.0's in its record
AREA_SETTINGS      ?= $(firstword $(wildcard $(AREA_RECORD)/tree/flow/settings.tcl) flow/settings.tcl)
AREA_REMOVED       ?= $(AREA_RECORD)/free/removed.txt
AREA_FREE_NETLIST  ?= $(dir $(AREA_REMOVED))$(DESIGN_TOP).synth.v
AREA_KEPT_NETLIST  ?= $(AREA_RECORD)/$(DESIGN_TOP).synth.v
AREA_Q_ONLY        ?= sg13g2_sdfrbpq_1
AREA_PERIOD_NS     ?= $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' $(ANALYSIS_DESIGN))
AREA_LEFS           = $(CELL_LEF) $(MACRO_LEFS)
AREA_STAMPS         = $(AREA_DIR)/stamps

.PHONY: area-analysis area-analysis-test

area-analysis: $(AREA_DIR)/area_summary.txt
	@cat $<

# Inputs by content, so that a layout named on the command line is read again
$(AREA_STAMPS)/layout: flow-always
	$(call stamp,$(AREA_DEF) $(AREA_NETLIST) $(AREA_LEFS),)

$(AREA_STAMPS)/synthesis: flow-always
	$(call stamp,$(AREA_SYNTH_NETLIST) $(AREA_SYNTH_REPORT) $(AREA_FLOORPLAN_LOG) $(AREA_LEFS) $(AREA_SETTINGS),$(AREA_Q_ONLY))

$(AREA_STAMPS)/registers: flow-always
	$(call stamp,$(AREA_REMOVED) $(AREA_FREE_NETLIST) $(AREA_KEPT_NETLIST) $(AREA_SYNTH_NETLIST),$(AREA_Q_ONLY))

# Operators of the RTL, each shape mapped alone for area and at the core clock's period
$(AREA_DIR)/operators_rtl.tsv: $(ANALYSIS_DESIGN) $(ANALYSIS_RTL) scripts/area_operators.py scripts/register_groups.py
	@mkdir -p $(AREA_DIR)
	python3 scripts/area_operators.py list $(AREA_DIR) --design $(ANALYSIS_DESIGN)

$(AREA_DIR)/shape_areas.tsv: $(AREA_DIR)/operators_rtl.tsv $(OPERATOR_AREA_FILES) $(CELL_LIB)
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(OPERATOR_AREA_RUN) $(AREA_DIR) $(AREA_PERIOD_NS) $@

$(AREA_DIR)/operators_built.tsv: $(AREA_STAMPS)/synthesis $(SYNTH_BUILT_FILES)
	$(SYNTH_BUILT_TABLE) $(AREA_SYNTH_REPORT) > $@

$(AREA_DIR)/arithmetic.json: $(AREA_DIR)/shape_areas.tsv $(AREA_DIR)/operators_built.tsv scripts/area_operators.py
	python3 scripts/area_operators.py table $(AREA_DIR) --areas $(AREA_DIR)/shape_areas.tsv \
	  --built $(AREA_DIR)/operators_built.tsv --built-source $(AREA_SYNTH_REPORT) --period $(AREA_PERIOD_NS) \
	  > $(AREA_DIR)/arithmetic.log \
	  || { cat $(AREA_DIR)/arithmetic.log; exit 1; }

# Placed cells by unit and class, with the operators' estimates and the RTL's flop count
$(AREA_DIR)/area_cells.json: $(AREA_STAMPS)/layout $(AREA_DIR)/arithmetic.json $(ANALYSIS_DIR)/register_groups.json \
                             scripts/area_cells.py
	python3 scripts/area_cells.py $(AREA_DEF) $(AREA_NETLIST) $(AREA_LEFS) \
	  --register-groups $(ANALYSIS_DIR)/register_groups.json --arithmetic $(AREA_DIR)/arithmetic_operators.tsv \
	  --out $(AREA_DIR) > $(AREA_DIR)/area_cells.log || { cat $(AREA_DIR)/area_cells.log; exit 1; }

# The synthesized netlist by the outline rule's count, which the floorplan's log must repeat
$(AREA_DIR)/synth_area.json: $(AREA_STAMPS)/synthesis scripts/area_synth.py scripts/area_cells.py
	python3 scripts/area_synth.py $(AREA_SYNTH_NETLIST) $(AREA_LEFS) --settings $(AREA_SETTINGS) \
	  --q-only $(AREA_Q_ONLY) --floorplan-log $(AREA_FLOORPLAN_LOG) --out $(AREA_DIR) > $(AREA_DIR)/synth_area.log \
	  || { cat $(AREA_DIR)/synth_area.log; exit 1; }

# Register bits that synthesis drops when it need not keep every register
$(AREA_DIR)/registers_removed.tsv: $(AREA_STAMPS)/registers $(SYNTH_REMOVED_FILES)
	$(SYNTH_REMOVED_TABLE) $(AREA_REMOVED) > $@

$(AREA_DIR)/register_candidates.json: $(AREA_DIR)/registers_removed.tsv scripts/area_registers.py scripts/area_cells.py
	python3 scripts/area_registers.py $< $(AREA_SYNTH_NETLIST) $(AREA_LEFS) --kept $(AREA_KEPT_NETLIST) \
	  --free $(AREA_FREE_NETLIST) --q-only $(AREA_Q_ONLY) --source " ($(AREA_REMOVED))" --out $(AREA_DIR) \
	  > $(AREA_DIR)/register_candidates.log || { cat $(AREA_DIR)/register_candidates.log; exit 1; }

$(AREA_DIR)/area_summary.txt: $(AREA_DIR)/area_cells.json $(AREA_DIR)/synth_area.json $(AREA_DIR)/arithmetic.json \
                              $(AREA_DIR)/register_candidates.json scripts/area_summary.py
	python3 scripts/area_summary.py $(AREA_DIR) $(AREA_LEFS) > $(AREA_DIR)/area_summary.log \
	  || { cat $(AREA_DIR)/area_summary.log; exit 1; }

# ----------------------------------------------------------------------
# The cell tables' refusals: an unknown master, an unparsed statement and a missing DEF
# ----------------------------------------------------------------------

AREA_TEST  = $(AREA_DIR)/test
AREA_CELLS = python3 scripts/area_cells.py

area-analysis-test:
	@rm -rf $(AREA_TEST)
	@mkdir -p $(AREA_TEST)
	@sed -f tests/cases/area_unknown_master.sed $(AREA_NETLIST) > $(AREA_TEST)/unknown_master.v
	@! cmp -s $(AREA_NETLIST) $(AREA_TEST)/unknown_master.v || { echo "area-analysis-test: the master did not change"; exit 1; }
	@! $(AREA_CELLS) $(AREA_DEF) $(AREA_TEST)/unknown_master.v $(AREA_LEFS) --out $(AREA_TEST)/unknown_master \
	  > $(AREA_TEST)/unknown_master.log
	@grep -q "^area cells: instance rebuffer1: cell sg13g2_inv_3 is in no LEF file$$" $(AREA_TEST)/unknown_master.log
	@grep -q "^area cells: FAIL$$" $(AREA_TEST)/unknown_master.log
	@! test -e $(AREA_TEST)/unknown_master || { echo "area-analysis-test: tables written for an unknown master"; exit 1; }
	@sed 's/^endmodule$$/ sg13g2_inv_1 broken_statement .A(net1) ;\nendmodule/' $(AREA_NETLIST) > $(AREA_TEST)/unparsed.v
	@! $(AREA_CELLS) $(AREA_DEF) $(AREA_TEST)/unparsed.v $(AREA_LEFS) --out $(AREA_TEST)/unparsed > $(AREA_TEST)/unparsed.log
	@grep -q "^area cells: .*unparsed.v: unparsed statement: sg13g2_inv_1 broken_statement .A(net1)$$" $(AREA_TEST)/unparsed.log
	@! $(AREA_CELLS) $(AREA_TEST)/missing.def $(AREA_NETLIST) $(AREA_LEFS) --out $(AREA_TEST)/missing > $(AREA_TEST)/missing.log
	@grep -q "^area cells: missing input $(AREA_TEST)/missing.def$$" $(AREA_TEST)/missing.log
	@echo "area-analysis-test: an unknown master, an unparsed statement and a missing DEF are refused as expected"
