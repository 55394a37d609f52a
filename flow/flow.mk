# ----------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement of the block
# ----------------------------------------------------------------------

FLOW_DIR     ?= build/flow
DESIGN_JSON  ?= design.json
DESIGN_TOP   ?= dewarp
SIGNOFF_DIR  ?= /opt/signoff

PDK_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      = $(PDK_DIR)/sg13g2_sram
CORNER       ?= slow_1p08V_125C
MACROS       ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The sign-off reads the views of the flow's platform where it has them, else the kit's; so does the flow
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(2))
TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER).lib
MACRO_LEFS    = $(foreach m,$(MACROS),$(call view,lef/$(m).lef,$(SRAM_DIR)/lef/$(m).lef))
MACRO_LIBS    = $(foreach m,$(MACROS),$(call view,lib/$(m)_$(CORNER).lib,$(SRAM_DIR)/lib/$(m)_$(CORNER).lib))
RC_SETTINGS  ?= $(PLATFORM_DIR)/setRC.tcl
RC_RULES     ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Libraries by timing corner; the memories' fast corner is characterized colder than the cells'
FAST_CORNER       ?= fast_1p32V_m40C
FAST_MACRO_CORNER ?= fast_1p32V_m55C
TYP_CORNER        ?= typ_1p20V_25C
LIBS_slow     = $(CELL_LIB) $(MACRO_LIBS)
LIBS_fast     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                $(foreach m,$(MACROS),$(call view,lib/$(m)_$(FAST_MACRO_CORNER).lib,$(SRAM_DIR)/lib/$(m)_$(FAST_MACRO_CORNER).lib))
LIBS_typ      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib \
                $(foreach m,$(MACROS),$(call view,lib/$(m)_$(TYP_CORNER).lib,$(SRAM_DIR)/lib/$(m)_$(TYP_CORNER).lib))

RTL_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join("-include " + d for d in json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)

# ----------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------

SDC_func      = constraints/clocks_mission.sdc constraints/mode_func.sdc constraints/ports_mission.sdc constraints/crossings.sdc
SDC_mbist     = constraints/clocks_mission.sdc constraints/mode_mbist.sdc constraints/ports_mission.sdc constraints/crossings.sdc
SDC_shift     = constraints/clocks_scan.sdc constraints/mode_shift.sdc constraints/ports_scan.sdc
SDC_capture   = constraints/clocks_scan.sdc constraints/mode_capture.sdc constraints/ports_scan.sdc
MODES         = func mbist shift capture
SDC_ALL       = $(sort $(foreach m,$(MODES),$(SDC_$(m))))

export DESIGN_TOP DESIGN_JSON FLOW_DIR SIGNOFF_DIR CORNER TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB MACRO_LIBS RC_SETTINGS RC_RULES THREADS EXTRACT_TOOL
export LIBS_slow LIBS_fast LIBS_typ
export RTL_FILES RTL_INCLUDES

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes: the stamp is rewritten only then,
# so its date moves with the content and not with a touch or a checkout. Each stamp also names the
# previous stage's output as a prerequisite, so that make visits that stage first.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

STAMPS = $(FLOW_DIR)/stamps

# A stage that fails leaves no database behind, even one that it wrote before the failure
.DELETE_ON_ERROR:

.PHONY: flow-always
flow-always:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST      = $(FLOW_DIR)/$(DESIGN_TOP).synth.v
SYNTH_WORD_NETLIST = $(FLOW_DIR)/$(DESIGN_TOP).word.v
SYNTH_KEEP_MODULES ?= sensor_ring sampler calib_store value_ring locator tile_cache warp reg_port regs mbist
export SYNTH_NETLIST SYNTH_WORD_NETLIST SYNTH_KEEP_MODULES

$(STAMPS)/synth: flow-always
	$(call stamp,$(RTL_FILES) $(SDC_func) $(SYNTH_SCRIPT) $(CELL_LIB) $(MACRO_LIBS),$(SYNTH_DONT_USE) $(RTL_INCLUDES) $(SYNTH_KEEP_MODULES))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	SYNTH_LIBS="$(CELL_LIB) $(MACRO_LIBS)" SYNTH_SDC="$(SDC_func)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_RUN) > $(FLOW_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }
	@awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ {n += $$1} END {print "logic cells without buffers and ties:", n}' \
	  $(FLOW_DIR)/synth_cells.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export SDC_func SDC_mbist SDC_shift SDC_capture

# Warnings of a constraint whose object list came out empty (instance, clock, cell, net, pin, port)
UNMATCHED = STA-0(349|351|354|361|363|366|471)

define run_layout
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_RUN) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
	@if grep -E '$(UNMATCHED)' $(FLOW_DIR)/$(2).log; then echo "$(2): a constraint matches nothing"; exit 1; fi
endef

$(STAMPS)/floorplan: flow-always $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_func) flow/floorplan.tcl flow/settings.tcl flow/load.tcl,$(MACROS))

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_layout,flow/floorplan.tcl,1_floorplan)
	@grep -E "^(outline|bands)" $(FLOW_DIR)/1_floorplan.log

.PHONY: floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb

# ----------------------------------------------------------------------
# Scan swap and power grid
# ----------------------------------------------------------------------

$(STAMPS)/scan: flow-always $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,$(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl flow/settings.tcl flow/load.tcl $(SDC_func),)

$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan
	$(call run_layout,flow/scan_swap.tcl,2_scan)
	@grep "^scan swap" $(FLOW_DIR)/2_scan.log

# The swap cases must give a flop whose Q_N drives a net the scan flop with Q_N, and the others the Q-only
# one; a flop master that the swap does not know must stop it
SCAN_SWAP_TEST = $(FLOW_DIR)/scan_swap_test
.PHONY: scan-swap-test
scan-swap-test:
	@mkdir -p $(SCAN_SWAP_TEST)/cases $(SCAN_SWAP_TEST)/unknown
	cp tests/scan/swap_cases.v $(SCAN_SWAP_TEST)/cases/swap_cases.v
	sed -f tests/cases/scan_swap_unknown_master.sed tests/scan/swap_cases.v > $(SCAN_SWAP_TEST)/unknown/swap_cases.v
	@! cmp -s tests/scan/swap_cases.v $(SCAN_SWAP_TEST)/unknown/swap_cases.v || { echo "scan-swap-test: the change did not apply"; exit 1; }
	@for case in cases unknown; do \
	  SWAP_NETLIST=$(SCAN_SWAP_TEST)/$$case/swap_cases.v FLOW_DIR=$(SCAN_SWAP_TEST)/$$case \
	    $(LAYOUT_RUN) tests/scan/swap_floorplan.tcl > $(SCAN_SWAP_TEST)/$$case/floorplan.log 2>&1 \
	    || { tail -20 $(SCAN_SWAP_TEST)/$$case/floorplan.log; exit 1; }; \
	done
	FLOW_DIR=$(SCAN_SWAP_TEST)/cases SDC_func=tests/scan/swap_cases.sdc $(LAYOUT_RUN) flow/scan_swap.tcl \
	  > $(SCAN_SWAP_TEST)/cases/scan.log 2>&1 || { tail -20 $(SCAN_SWAP_TEST)/cases/scan.log; exit 1; }
	@grep "^scan swap" $(SCAN_SWAP_TEST)/cases/scan.log
	@grep -Eq "^scan swap: 3 flops, (2 sg13g2_sdfrbpq_1, 1 sg13g2_sdfrbp_1|1 sg13g2_sdfrbp_1, 2 sg13g2_sdfrbpq_1)$$" $(SCAN_SWAP_TEST)/cases/scan.log
	@! FLOW_DIR=$(SCAN_SWAP_TEST)/unknown SDC_func=tests/scan/swap_cases.sdc $(LAYOUT_RUN) flow/scan_swap.tcl \
	  > $(SCAN_SWAP_TEST)/unknown/scan.log 2>&1
	@grep -q "^FLOW ERROR: flop q_only is a sg13g2_dfrbp_2, which has no scan flop in scan_swap_masters$$" $(SCAN_SWAP_TEST)/unknown/scan.log
	@echo "scan-swap-test: Q_N in use keeps the flop with Q_N, and the unknown master fails as expected"

$(STAMPS)/grid: flow-always $(FLOW_DIR)/2_scan.odb
	$(call stamp,$(FLOW_DIR)/2_scan.odb flow/power_grid.tcl flow/settings.tcl flow/load.tcl $(SDC_func),)

$(FLOW_DIR)/2_grid.odb: $(STAMPS)/grid
	$(call run_layout,flow/power_grid.tcl,2_grid)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(STAMPS)/global: flow-always $(FLOW_DIR)/2_grid.odb
	$(call stamp,$(FLOW_DIR)/2_grid.odb flow/global_place.tcl flow/settings.tcl flow/load.tcl $(SDC_func),)

$(FLOW_DIR)/3_global.odb: $(STAMPS)/global
	$(call run_layout,flow/global_place.tcl,3_global)
	@grep -E "^(band|read registers)" $(FLOW_DIR)/3_global.log

$(STAMPS)/place: flow-always $(FLOW_DIR)/3_global.odb
	$(call stamp,$(FLOW_DIR)/3_global.odb flow/detail_place.tcl flow/spares.tcl flow/stitch.tcl scripts/spare_sites.py \
	  flow/settings.tcl flow/load.tcl $(SDC_func),)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(STAMPS)/place
	$(call run_layout,flow/detail_place.tcl,3_place)
	@grep -E "^(spares|spare sites|scan chain)" $(FLOW_DIR)/3_place.log

.PHONY: place place-def
place: $(FLOW_DIR)/3_place.odb place-timing
place-def: $(FLOW_DIR)/3_place.def

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

ROUTE_SETTINGS = flow/route_settings.tcl flow/settings.tcl flow/load.tcl
ROUTED_PARASITICS = flow/parasitics.tcl flow/extract.tcl

$(STAMPS)/cts: flow-always $(FLOW_DIR)/3_place.odb
	$(call stamp,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/stitch.tcl $(ROUTE_SETTINGS) $(SDC_ALL),)

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call run_layout,flow/cts.tcl,4_cts)
	@grep -E "^(stage|buffer tree|clock gates|clock tree|gated net|memory clock|scan (chain|links|lockup))" $(FLOW_DIR)/4_cts.log

.PHONY: cts
cts: $(FLOW_DIR)/4_cts.odb

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

$(STAMPS)/global_route: flow-always $(FLOW_DIR)/4_cts.odb
	$(call stamp,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl $(ROUTE_SETTINGS) $(SDC_ALL),)

# The last route of the stage must leave no gcell edge over its adjusted capacity: its congestion table
# totals zero, and no overflow line follows it
$(FLOW_DIR)/5_1_global_route.odb: $(STAMPS)/global_route
	$(call run_layout,flow/global_route.tcl,5_1_global_route)
	@grep -E "^stage" $(FLOW_DIR)/5_1_global_route.log
	@awk -f scripts/global_route_check.awk $(FLOW_DIR)/5_1_global_route.log || { rm -f $@; exit 1; }

$(STAMPS)/route: flow-always $(FLOW_DIR)/5_1_global_route.odb
	$(call stamp,$(FLOW_DIR)/5_1_global_route.odb flow/route.tcl $(ROUTE_SETTINGS) $(SDC_ALL),)

$(FLOW_DIR)/5_2_route.odb: $(STAMPS)/route
	$(call run_layout,flow/route.tcl,5_2_route)
	@grep -E "^(stage|route)" $(FLOW_DIR)/5_2_route.log

# Downsizing on the routed wires, then the repairs and the changed nets routed again
$(STAMPS)/repair: flow-always $(FLOW_DIR)/5_2_route.odb
	$(call stamp,$(FLOW_DIR)/5_2_route.odb flow/routed_repair.tcl flow/kept_endpoints.txt $(ROUTE_SETTINGS) $(ROUTED_PARASITICS) $(SDC_ALL),)

$(FLOW_DIR)/5_3_repair.odb: $(STAMPS)/repair
	$(call run_layout,flow/routed_repair.tcl,5_3_repair)
	@grep -E "^(stage|route)" $(FLOW_DIR)/5_3_repair.log

.PHONY: global-route route routed-repair global-route-check-test
global-route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_2_route.odb
routed-repair: $(FLOW_DIR)/5_3_repair.odb

# The last table of run S6's global route, one edge a track over, must fail the overflow check
global-route-check-test:
	@mkdir -p $(FLOW_DIR)
	@! awk -f scripts/global_route_check.awk tests/cases/global_route_overflow.log > $(FLOW_DIR)/global_route_check_test.log
	@grep -q "^global route: overflow after the last route: Total .* 1 /  0 /  1" $(FLOW_DIR)/global_route_check_test.log
	@echo "global-route-check-test: the overflow of run S6 fails as expected"

# ----------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------

FINAL = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v

$(STAMPS)/final: flow-always $(FLOW_DIR)/5_3_repair.odb
	$(call stamp,$(FLOW_DIR)/5_3_repair.odb flow/final.tcl $(ROUTE_SETTINGS) $(ROUTED_PARASITICS) $(SDC_ALL),)

$(FINAL) &: $(STAMPS)/final
	$(call run_layout,flow/final.tcl,6_final)
	@grep -E "^stage" $(FLOW_DIR)/6_final.log
	@grep -q "^stage final: clock gate enables:" $(FLOW_DIR)/6_final.log || { echo "final: no clock gate enable report"; exit 1; }

.PHONY: final
final: $(FINAL)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The cells' and memories' layouts are read where the kit keeps them
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP  ?= $(PLATFORM_DIR)/sg13g2.map
GDS_FILES    ?= $(PDK_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
PYTHON_EXE   ?= python3

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	FINAL_DEF=$(FLOW_DIR)/6_final.def FINAL_GDS=$(FLOW_DIR)/6_final.tmp.gds KLAYOUT_TECH=$(KLAYOUT_TECH) KLAYOUT_MAP=$(KLAYOUT_MAP) \
	  GDS_FILES="$(GDS_FILES)" $(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }
	@mv $(FLOW_DIR)/6_final.tmp.gds $@
	@grep "^gds" $(FLOW_DIR)/6_gds.log

# The chip's supply taps must lie on the grid's TopMetal1; they go to the draft sign-off settings
.PHONY: power-taps
power-taps: $(FLOW_DIR)/6_final.def flow/power_taps.py
	python3 flow/power_taps.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/$(DESIGN_TOP).toml.draft

.PHONY: gds flow
gds: $(FLOW_DIR)/6_final.gds
flow: gds power-taps

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The timing models are written from the functional constraints less the driving cells, which a
# model would count into every arc
VIEWS_DIR    ?= build/views
VIEWS_WORK         ?= $(BUILD)/views_work
VIEWS_ALIGN_MARGIN ?= 0.010
VIEWS_LEF           = $(VIEWS_DIR)/$(DESIGN_TOP).lef
# The functional constraints of a corner, $(call VIEWS_MODEL_SDC,CORNER)
VIEWS_MODEL_SDC     = $(VIEWS_DIR)/$(DESIGN_TOP)_func_$(1).sdc
LIMITS             ?= signoff/dewarp.limits.toml
export VIEWS_WORK
VIEW_CORNERS  = slow typ fast
VIEW_FILES    = $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
                $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(c).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(c).spef) \
                $(foreach m,$(MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(m)_$(c).sdc))
SDC_views     = $(filter-out constraints/ports_mission.sdc,$(SDC_func)) $(VIEWS_DIR)/ports_mission_undriven.sdc
export VIEWS_DIR SDC_views

$(VIEWS_DIR)/ports_mission_undriven.sdc: constraints/ports_mission.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(LAYOUT_RUN) flow/views.tcl > $(FLOW_DIR)/views_abstract.log 2>&1 || { tail -30 $(FLOW_DIR)/views_abstract.log; exit 1; }

# The nominal parasitics come from the final DEF by the extraction that the sign-off also uses; the
# layout tool's own read 5 % more capacitance on the clock trees (run V3)
VIEWS_NOMINAL_SPEF = $(VIEWS_DIR)/$(DESIGN_TOP)_nominal.spef
export VIEWS_NOMINAL_SPEF

$(VIEWS_NOMINAL_SPEF): $(FLOW_DIR)/6_final.def flow/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	FINAL_DEF=$< $(EXTRACT_RUN) flow/extract.tcl > $(FLOW_DIR)/views_extract.log 2>&1 || { tail -30 $(FLOW_DIR)/views_extract.log; exit 1; }
	@grep "^cut resistance" $(FLOW_DIR)/views_extract.log

$(VIEWS_WORK)/$(DESIGN_TOP)_%_written.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef &: $(FLOW_DIR)/6_final.odb flow/views.tcl $(VIEWS_DIR)/ports_mission_undriven.sdc $(VIEWS_NOMINAL_SPEF)
	@mkdir -p $(VIEWS_WORK)
	VIEW=corner VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -30 $(FLOW_DIR)/views_$*.log; exit 1; }
	@grep -E "^stage" $(FLOW_DIR)/views_$*.log

# The timing model as written refers its output arcs to the latest or the earliest register, leaves
# the derates out of its delay arcs and cannot hold the common clock path's credit, where the port
# budgets count from a register at the mean arrival with the derates on clock and data paths apart
# (run V5). It is aligned to the flat analysis with the handed-off netlist, parasitics and
# constraints: its tables scaled by the derates, its clock tree arcs set to the mean arrival, then
# each port's arcs moved by the difference of its slack in the budgets' plain top against the flat
# slack, less a margin of 10 ps.

$(VIEWS_WORK)/flat_%.txt $(VIEWS_WORK)/clocks_%.txt &: $(FLOW_DIR)/6_final.odb flow/views.tcl scripts/port_figures.tcl \
                                                      $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(call VIEWS_MODEL_SDC,%)
	VIEW=flat VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW_DIR)/views_flat_$*.log 2>&1 || { tail -30 $(FLOW_DIR)/views_flat_$*.log; exit 1; }
	@if grep -E '$(TIMER_MESSAGES)' $(FLOW_DIR)/views_flat_$*.log; then echo "views: the timer warned"; exit 1; fi
	@grep -E "^stage" $(FLOW_DIR)/views_flat_$*.log

# The steps' files stay for the record of the alignment
.SECONDARY: $(foreach c,$(VIEW_CORNERS),$(foreach f,flat_$(c).txt clocks_$(c).txt model_$(c).txt \
                     $(DESIGN_TOP)_$(c)_written.lib $(DESIGN_TOP)_$(c)_tabled.lib,$(VIEWS_WORK)/$(f)))

$(VIEWS_WORK)/$(DESIGN_TOP)_%_tabled.lib: $(VIEWS_WORK)/$(DESIGN_TOP)_%_written.lib $(VIEWS_WORK)/clocks_%.txt $(call VIEWS_MODEL_SDC,%) \
                                            scripts/align_model.py
	python3 scripts/align_model.py tables $(wordlist 1,3,$^) $@

$(VIEWS_WORK)/model_%.txt: $(VIEWS_WORK)/$(DESIGN_TOP)_%_tabled.lib $(VIEWS_LEF) $(LIMITS) $(CONFIG) $(call VIEWS_MODEL_SDC,%) \
                           scripts/read_views.py scripts/read_views.tcl scripts/port_figures.tcl
	@mkdir -p $(VIEWS_WORK)/$*
	python3 scripts/read_views.py budgets $< $(VIEWS_LEF) $(LIMITS) $(CONFIG) $(call VIEWS_MODEL_SDC,$*) $(VIEWS_WORK)/$* \
	  > $(VIEWS_WORK)/budgets_$*.log || { cat $(VIEWS_WORK)/budgets_$*.log; exit 1; }
	VIEWS_CHECK_STEP=measure VIEW_CORNER=$* VIEWS_CHECK_DIR=$(VIEWS_WORK)/$* VIEWS_MODEL_LIB=$< VIEWS_MODEL_FIGURES=$@.tmp \
	  $(LAYOUT_RUN) scripts/read_views.tcl > $(VIEWS_WORK)/measure_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/measure_$*.log; exit 1; }
	@if grep -E '$(TIMER_MESSAGES)' $(VIEWS_WORK)/measure_$*.log; then echo "views: the timer warned"; exit 1; fi
	@grep -E "^model" $(VIEWS_WORK)/measure_$*.log
	@mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_WORK)/$(DESIGN_TOP)_%_tabled.lib $(VIEWS_WORK)/flat_%.txt $(VIEWS_WORK)/model_%.txt \
                                  scripts/align_model.py
	python3 scripts/align_model.py arcs $(wordlist 1,3,$^) $(VIEWS_ALIGN_MARGIN) $@.tmp > $(VIEWS_WORK)/align_$*.log \
	  || { cat $(VIEWS_WORK)/align_$*.log; exit 1; }
	@cat $(VIEWS_WORK)/align_$*.log
	@mv $@.tmp $@

# A mode's constraints at one corner, written in a session with that corner alone and its hand-off
# parasitics, as the sign-off reads the constraint files afresh at each corner: each port budget's
# reference register is the one nearest the clock's mean register arrival at that corner, which the
# sign-off names there too. No one register lies near the mean at all three corners at once: a session
# with all three loaded named for clk_pix a register 17 ps before the sign-off's mean at the fast corner,
# and the netlist's hold there read 23 ps below the sign-off. The sign-off's timer writes them from the
# final DEF (CONSTRAINTS_RUN in tools/tools.mk)
define mode_sdc
$$(VIEWS_DIR)/$$(DESIGN_TOP)_$(1)_%.sdc: $$(FLOW_DIR)/6_final.def flow/views.tcl flow/load.tcl $$(SDC_ALL) $$(VIEWS_DIR)/$$(DESIGN_TOP)_%.spef
	@mkdir -p $$(VIEWS_DIR)
	FINAL_DEF=$$< VIEW=mode VIEW_MODE=$(1) VIEW_CORNER=$$* $$(CONSTRAINTS_RUN) flow/views.tcl > $$(FLOW_DIR)/views_$(1)_$$*_sdc.log 2>&1 \
	  || { tail -30 $$(FLOW_DIR)/views_$(1)_$$*_sdc.log; exit 1; }
	@if grep -E '$$(TIMER_MESSAGES)' $$(FLOW_DIR)/views_$(1)_$$*_sdc.log; then echo "views: the timer warned"; exit 1; fi
	@grep -E "^stage" $$(FLOW_DIR)/views_$(1)_$$*_sdc.log
endef
$(foreach m,$(MODES),$(eval $(call mode_sdc,$(m))))

.PHONY: views
views: $(VIEW_FILES)

# ----------------------------------------------------------------------
# Placed timing and picture
# ----------------------------------------------------------------------

# Every mode's constraints are read on the placed design, so a name that matches nothing or an
# unconstrained endpoint in any mode stops the flow; func and mbist are the modes reported
$(FLOW_DIR)/place_timing_%.log: $(FLOW_DIR)/3_place.odb flow/report_timing.tcl $(SDC_ALL)
	MODE=$* $(LAYOUT_RUN) flow/report_timing.tcl > $@.tmp 2>&1 || { tail -30 $@.tmp; exit 1; }
	@if grep -E '$(UNMATCHED)' $@.tmp; then echo "mode $*: a constraint matches nothing"; exit 1; fi
	@mv $@.tmp $@
	@grep -E "^(mode|worst|tns|electrical)" $@

.PHONY: place-timing
place-timing: $(foreach m,$(MODES),$(FLOW_DIR)/place_timing_$(m).log)

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.0 \
	  $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# The small picture of the routed block that the README shows, from any final DEF; the DEF is not a
# prerequisite, so that a released layout is drawn as it is and never rebuilt
.PHONY: place-picture final-picture
place-picture: $(FLOW_DIR)/place.png

final-picture:
	@mkdir -p $(FLOW_DIR)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/layout.png PICTURE_RESOLUTION=4.0 \
	  $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_final.log; exit 1; }

# The same with a red cross at the middle of each spare island
.PHONY: spares-picture
spares-picture:
	@mkdir -p $(FLOW_DIR)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/layout_spares.png PICTURE_RESOLUTION=4.0 PICTURE_SPARES=1 \
	  $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_spares.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_spares.log; exit 1; }

# ----------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------

# Only a proof passes: any other end of either job fails the target. The design job compares the
# outputs and macro pins with the RTL, the register job every register's next state. CI proves the
# placed netlist; EQUIV_NETLIST=build/flow/6_final.v proves the final one.
EQUIV_NETLIST ?= $(FLOW_DIR)/3_place.v
.PHONY: equivalence equivalence-test
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(SYNTH_WORD_NETLIST) $(FLOW_DIR)/synth_stages $(FLOW_DIR)/equivalence

# A product register that loads its lower neighbour must fail both jobs, and the register job must name it
EQUIV_FAULT_DIR = $(FLOW_DIR)/equivalence_fault
equivalence-test: $(FLOW_DIR)/3_place.v $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	sed -f tests/cases/product_register_fault.sed $(FLOW_DIR)/3_place.v > $(EQUIV_FAULT_DIR)/3_place.v
	@! cmp -s $(FLOW_DIR)/3_place.v $(EQUIV_FAULT_DIR)/3_place.v || { echo "equivalence-test: the fault did not apply"; exit 1; }
	@! $(EQUIV_RUN) $(EQUIV_FAULT_DIR)/3_place.v $(SYNTH_WORD_NETLIST) $(FLOW_DIR)/synth_stages $(EQUIV_FAULT_DIR)/work \
	  > $(EQUIV_FAULT_DIR)/equivalence_test.log 2>&1
	@grep -q "^equivalence registers: differs at u_locator.g_edge\[0\].u_edge.product_x\[12\]$$" $(EQUIV_FAULT_DIR)/equivalence_test.log
	@grep -q "^equivalence design: FAIL" $(EQUIV_FAULT_DIR)/equivalence_test.log
	@echo "equivalence-test: the faulty product register fails as expected"

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py
CHECK_LEFS      = $(CELL_LEF) $(MACRO_LEFS)

.PHONY: check-floorplan check-floorplan-test check-spares-test
check-floorplan: $(FLOW_DIR)/3_place.def
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/3_place.def flow/settings.tcl $(CHECK_LEFS)

# A layout with spare island 0 removed must fail the check by the missing island, and the same layout
# held to a reach of 100 um and a share of 1 % must fail by the row sites of both bands and by the share
SPARES_TIGHT = $(FLOW_DIR)/settings_spares_tight.tcl
$(SPARES_TIGHT): flow/settings.tcl
	@mkdir -p $(@D)
	sed -e 's/^set spare_reach  .*/set spare_reach               100.0/' \
	    -e 's/^set spare_share_max  .*/set spare_share_max           0.01/' $< > $@
	@grep -q "^set spare_reach  *100.0$$" $@ && grep -q "^set spare_share_max  *0.01$$" $@ \
	  || { echo "$@: the tighter rule did not apply"; rm -f $@; exit 1; }

define spares_test
	sed -f tests/cases/spare_island_removed.sed $(1) > $(2)_island_removed.def
	@! cmp -s $(1) $(2)_island_removed.def || { echo "$(3): the removal did not apply"; exit 1; }
	@! $(CHECK_FLOORPLAN) $(4) $(2)_island_removed.def flow/settings.tcl $(CHECK_LEFS) > $(2)_island_removed.log
	@grep -q "^FAIL spare island 0 is missing" $(2)_island_removed.log
	@grep "^FAIL" $(2)_island_removed.log
	@! $(CHECK_FLOORPLAN) --spares-only $(1) $(SPARES_TIGHT) $(CHECK_LEFS) > $(2)_tight.log
	@grep -q "^FAIL [0-9]* row sites of band_a lie beyond 100 um of every spare island" $(2)_tight.log
	@grep -q "^FAIL [0-9]* row sites of band_b lie beyond 100 um of every spare island" $(2)_tight.log
	@grep -q "^FAIL spare cells are [0-9.]* % of the placed cells, at most 1.0 % asked" $(2)_tight.log
	@grep -E "^FAIL ([0-9]* row sites|spare cells)" $(2)_tight.log
	@echo "$(3): the layout without island 0 and the layout held to the tighter rule fail as expected"
endef

.PHONY: check-spares-final-test
check-spares-test: $(FLOW_DIR)/3_place.def $(SPARES_TIGHT)
	$(call spares_test,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/check_spares_test,check-spares-test,)

# The final layout against the spares' targets: the same check on the routed DEF
.PHONY: check-spares-final
check-spares-final: $(FINAL_DEF)
	$(CHECK_FLOORPLAN) --spares-only $(FINAL_DEF) flow/settings.tcl $(CHECK_LEFS)

check-spares-final-test: $(FINAL_DEF) $(SPARES_TIGHT)
	$(call spares_test,$(FINAL_DEF),$(FLOW_DIR)/check_spares_final_test,check-spares-final-test,--spares-only)

# The final layout's scan chains, which the clock tree stage orders again, lockup latches included
.PHONY: check-scan-final check-scan-test
check-scan-final: $(FINAL_DEF)
	$(CHECK_FLOORPLAN) --scan-only $(FINAL_DEF) flow/settings.tcl $(CHECK_LEFS)

# Eight short chains with a lockup latch in one link pass, and must fail with the latch's gate on the
# capture flop's clock net
check-scan-test:
	@mkdir -p $(FLOW_DIR)
	$(CHECK_FLOORPLAN) --scan-only tests/cases/scan_lockup.def flow/settings.tcl $(CHECK_LEFS) > $(FLOW_DIR)/check_scan_test.log
	@grep -q "^scan chains: 2 1 1 1 1 1 1 1 flops, 1 lockup latches$$" $(FLOW_DIR)/check_scan_test.log
	sed -f tests/cases/scan_lockup_gate.sed tests/cases/scan_lockup.def > $(FLOW_DIR)/scan_lockup_gate.def
	@! cmp -s tests/cases/scan_lockup.def $(FLOW_DIR)/scan_lockup_gate.def || { echo "check-scan-test: the gate did not move"; exit 1; }
	@! $(CHECK_FLOORPLAN) --scan-only $(FLOW_DIR)/scan_lockup_gate.def flow/settings.tcl $(CHECK_LEFS) > $(FLOW_DIR)/check_scan_test_gate.log
	@grep -q "^FAIL scan chain 0: lockup latch scan_lockup_0 is not open on the low phase of chain0_first's clock$$" \
	  $(FLOW_DIR)/check_scan_test_gate.log
	@echo "check-scan-test: the latch on the launch clock passes and the latch on the capture clock fails as expected"

# The final layout's clock trees: no trunk cell in a memory's pin strip
.PHONY: check-trunk-final check-trunk-test
check-trunk-final: $(FINAL_DEF)
	$(CHECK_FLOORPLAN) --trunk-only $(FINAL_DEF) flow/settings.tcl $(CHECK_LEFS)

# The final layout with clk_core's root buffer moved into sensor ring bank 1's pin strip must fail it
check-trunk-test: $(FINAL_DEF)
	sed -f tests/cases/trunk_buffer_in_strip.sed $(FINAL_DEF) > $(FLOW_DIR)/6_final_trunk_in_strip.def
	@! cmp -s $(FINAL_DEF) $(FLOW_DIR)/6_final_trunk_in_strip.def || { echo "check-trunk-test: the move did not apply"; exit 1; }
	@! $(CHECK_FLOORPLAN) --trunk-only $(FLOW_DIR)/6_final_trunk_in_strip.def flow/settings.tcl $(CHECK_LEFS) > $(FLOW_DIR)/check_trunk_test.log
	@grep -q "^FAIL trunk cell clkbuf_0_clk_core (sg13g2_[a-z]*_[0-9]*) at (900.00, 720.00) reaches [0-9.]* um into the pin strip of u_sensor_ring.g_bank\[1\].u_bank.u_macro$$" $(FLOW_DIR)/check_trunk_test.log
	@grep "^FAIL" $(FLOW_DIR)/check_trunk_test.log
	@echo "check-trunk-test: the root buffer in a pin strip fails as expected"

# The kept bad layout has one fault of each kind, and its memories abut; the check must fail on it and
# name all five
check-floorplan-test:
	@mkdir -p $(FLOW_DIR)
	@! $(CHECK_FLOORPLAN) tests/cases/floorplan_bad.def flow/settings.tcl $(CHECK_LEFS) > $(FLOW_DIR)/check_floorplan_test.log
	@grep -q "u_calib_store.u_bank_2.u_macro in n_inner turns its pins south" $(FLOW_DIR)/check_floorplan_test.log
	@grep -q "u_sensor_ring.u_bank_1.u_macro and u_tile_cache.u_bank_0.u_macro stand 0.00 um apart in s_inner, 2.0 asked" $(FLOW_DIR)/check_floorplan_test.log
	@grep -q "keepout_buffer lies in the keep-out" $(FLOW_DIR)/check_floorplan_test.log
	@grep -q "pin pix_valid on the east side" $(FLOW_DIR)/check_floorplan_test.log
	@grep -q "scan chain 3 ends on u_core_reset_sync.first_stage" $(FLOW_DIR)/check_floorplan_test.log
	@echo "check-floorplan-test: the bad layout fails as expected"
