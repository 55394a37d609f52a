# ----------------------------------------------------------------------
# eco.mk
# Release 2.1: BIST start status through release 2.0's spare cells
# ----------------------------------------------------------------------

# The release's own rules serve the ECO's sub-makes, which leave these out
ifndef ECO_STAGE

ECO_NAME     = bist_status
ECO_DIR      = eco/$(ECO_NAME)
ECO_BUILD    = $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      = $(ECO_BUILD)/src
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_FLOW     = $(ECO_BUILD)/flow
ECO_CONFIG   = signoff/dewarp_bist_status.toml
ECO_PATCHES  = $(sort $(wildcard $(ECO_DIR)/*.patch))

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# The released sources are copied and patched under build/, and the copy's design description names the
# copy's files; the released tree is never changed
ECO_COPIED = rtl tb model tests/cases tests/unit design.json

$(ECO_BUILD)/stamps/src: flow-always
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) $(ECO_DIR)/design_copy.py,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_DIR)/design_copy.py $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# The register block's unit bench on the patched copy: every bist_start refusal condition alone and
# together, which the whole bench reaches only one cycle between back-to-back frames
.PHONY: eco-unit
eco-unit: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/unit/ctl
	cd $(ECO_SRC) && $(CURDIR)/scripts/run_unit.sh ctl $(abspath $(ECO_BUILD))/unit/ctl

# ----------------------------------------------------------------------
# Resynthesis of the patched RTL with the released script and settings
# ----------------------------------------------------------------------

ECO_SYNTH_NETLIST = $(ECO_SYNTH)/$(DESIGN_TOP).synth.v

# The sub-make redoes synthesis only when the patched sources' content changes
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json flow-always
	$(MAKE) ECO_STAGE=synth FLOW_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Metal-only stages on the released routed database
# ----------------------------------------------------------------------

ECO_BASE_ODB = $(FLOW_DIR)/6_final.odb
ECO_PLAN     = $(ECO_FLOW)/eco_plan.tcl
export ECO_BASE_ODB ECO_PLAN ECO_FLOW ECO_DIR

# Stages run with the ECO's folder as FLOW_DIR, where the extraction writes its files
define eco_layout
	@mkdir -p $(ECO_FLOW)
	FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) $(1) > $(ECO_FLOW)/$(2).log 2>&1 || { tail -30 $(ECO_FLOW)/$(2).log; exit 1; }
	@if grep -E '$(UNMATCHED)' $(ECO_FLOW)/$(2).log; then echo "$(2): a constraint matches nothing"; exit 1; fi
endef

# The plan: tapped nets found by function in the released netlist, islands by place, the patch mapped
# on the islands' cells and simulated against the change
$(ECO_PLAN): $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def $(ECO_DIR)/plan.py
	@mkdir -p $(ECO_FLOW)
	python3 $(ECO_DIR)/plan.py $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def $(CELL_LIB) $@.tmp $(ECO_FLOW)/eco_plan.txt
	@mv $@.tmp $@

ECO_SETTINGS = flow/settings.tcl flow/route_settings.tcl flow/load.tcl flow/parasitics.tcl $(SDC_ALL)

$(ECO_BUILD)/stamps/patch: flow-always $(ECO_PLAN) $(ECO_BASE_ODB)
	$(call stamp,$(ECO_PLAN) $(ECO_BASE_ODB) $(ECO_DIR)/eco_patch.tcl $(ECO_SETTINGS),)

$(ECO_FLOW)/7_1_patch.odb $(ECO_FLOW)/7_1_patch.def $(ECO_FLOW)/7_1_patch.v &: $(ECO_BUILD)/stamps/patch
	$(call eco_layout,$(ECO_DIR)/eco_patch.tcl,7_1_patch)
	@grep -E "^(eco patch|stage)" $(ECO_FLOW)/7_1_patch.log

$(ECO_BUILD)/stamps/route: flow-always $(ECO_FLOW)/7_1_patch.def
	$(call stamp,$(ECO_FLOW)/7_1_patch.def $(ECO_PLAN) $(ECO_DIR)/eco_route.tcl $(ECO_DIR)/splice.py $(ECO_DIR)/eco_database.tcl \
	  $(ECO_SETTINGS),)

# The changed nets are routed in a scratch session, spliced into the patched DEF, and the database is
# read back from it
$(ECO_FLOW)/5_2_route.odb: $(ECO_BUILD)/stamps/route
	$(call eco_layout,$(ECO_DIR)/eco_route.tcl,eco_route)
	@grep -E "^eco route" $(ECO_FLOW)/eco_route.log
	python3 $(ECO_DIR)/splice.py $(ECO_FLOW)/7_1_patch.def $(ECO_FLOW)/eco_route_scratch.def $(ECO_PLAN) $(ECO_FLOW)/5_2_route.def
	$(call eco_layout,$(ECO_DIR)/eco_database.tcl,5_2_route)
	@grep -E "^eco database" $(ECO_FLOW)/5_2_route.log

.PHONY: eco-plan eco-patch eco-route
eco-plan: $(ECO_PLAN)
eco-patch: $(ECO_FLOW)/7_1_patch.odb
eco-route: $(ECO_FLOW)/5_2_route.odb

# ----------------------------------------------------------------------
# The release's final, GDS, view and check steps on the ECO's layout
# ----------------------------------------------------------------------

# A sub-make runs the release's own rules with the ECO's folders; the routed database is taken as
# given there (-o), so that the sub-make never walks back into the release's flow. The chains are the
# release's, so the scan flush reads their lengths from the release's placement log.
ECO_MAKE = $(MAKE) ECO_STAGE=layout FLOW_DIR=$(ECO_FLOW) CONFIG=$(ECO_CONFIG) VIEWS_DIR=$(ECO_BUILD)/views \
           VIEWS_WORK=$(ECO_BUILD)/views_work CHECKS_DIR=$(ECO_BUILD)/checks SIGNOFF_RUN_DIR=$(BUILD)/signoff/dewarp_bist_status \
           SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_LOG=$(FLOW_DIR)/3_place.log DESIGN_JSON=$(ECO_SRC)/design.json \
           -o $(ECO_FLOW)/5_2_route.odb

.PHONY: eco-final eco-gds eco-views eco-checks eco-views-check eco-clock-report eco-picture
eco-final: $(ECO_FLOW)/5_2_route.odb
	$(ECO_MAKE) final

eco-gds: eco-final
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# Scan flush, the self-test against stuck cells and the four-state run on the ECO's final netlist, and
# the four-state run and the register block's unit bench on the patched RTL
eco-checks: eco-gds eco-src eco-unit
	$(ECO_MAKE) scan-flush bist-fault-final fourstate-netlist fourstate

# The ECO's final netlist proved register by register against the patched RTL
.PHONY: eco-equivalence eco-equivalence-patch
eco-equivalence: eco-final $(ECO_SYNTH_NETLIST)
	$(MAKE) ECO_STAGE=equivalence FLOW_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json \
	  EQUIV_NETLIST=$(ECO_FLOW)/6_final.v equivalence

# The same proof on the patched, unrouted database's netlist, in the early check
eco-equivalence-patch: $(ECO_FLOW)/7_1_patch.v $(ECO_SYNTH_NETLIST)
	$(MAKE) ECO_STAGE=equivalence FLOW_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json \
	  EQUIV_NETLIST=$(ECO_FLOW)/7_1_patch.v equivalence

eco-clock-report: eco-final
	$(ECO_MAKE) clock-report

eco-views-check: eco-views
	$(ECO_MAKE) views-check

# ----------------------------------------------------------------------
# Early check, mask layers and picture
# ----------------------------------------------------------------------

# Before the new nets are routed: the sign-off's equivalence and frozen checks on the patched DEF
.PHONY: eco-early
eco-early: $(ECO_FLOW)/7_1_patch.def $(ECO_SYNTH_NETLIST) eco-src
	$(SIGNOFF) run $(ECO_CONFIG) -D layout=$(ECO_FLOW)/7_1_patch --only equiv,frozen --out $(BUILD)/signoff/eco-early
	$(MAKE) eco-equivalence-patch

# Mask layers that differ between release 2.0's and 2.1's GDS; only metal and via layers up to
# Metal5 may change
ECO_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

.PHONY: eco-gds-layers
eco-gds-layers: eco-gds
	$(PYTHON_EXE) scripts/gds_layers.py $(FLOW_DIR)/6_final.gds $(ECO_FLOW)/6_final.gds --allow $(ECO_LAYERS) \
	  --threads $(THREADS) | tee $(ECO_FLOW)/gds_layers.txt

# Release 2.0's GDS with one cell moved by a site must fail the comparison on the base layers
GDS_LAYERS_TEST = $(ECO_BUILD)/gds_layers_test

.PHONY: gds-layers-test
gds-layers-test: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(GDS_LAYERS_TEST)
	$(PYTHON_EXE) tests/cases/gds_one_cell_moved.py $(FLOW_DIR)/6_final.gds $(GDS_LAYERS_TEST)/6_final_one_cell_moved.gds
	@! $(PYTHON_EXE) scripts/gds_layers.py $(FLOW_DIR)/6_final.gds $(GDS_LAYERS_TEST)/6_final_one_cell_moved.gds \
	  --allow $(ECO_LAYERS) --threads $(THREADS) > $(GDS_LAYERS_TEST)/gds_layers_test.log 2>&1
	@grep -q "^gds layers: changed: Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0;" $(GDS_LAYERS_TEST)/gds_layers_test.log
	@grep -q "^gds layers: FAIL$$" $(GDS_LAYERS_TEST)/gds_layers_test.log
	@echo "gds-layers-test: the moved cell fails as expected"

eco-picture: eco-final
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_PNG=$(ECO_FLOW)/layout_eco.png PICTURE_RESOLUTION=4.0 \
	  PICTURE_ISLANDS="$$(sed -n 's/^set eco_islands {\(.*\)}/\1/p' $(ECO_PLAN))" \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }

# Hand-made mutants of the flag's logic, each run by the bench's register runs and the register
# block's unit bench
.PHONY: eco-hand-mutants
eco-hand-mutants:
	JOBS=$(THREADS) $(ECO_DIR)/hand_mutants.sh $(ECO_BUILD)/hand_mutants

.PHONY: eco eco-signoff
eco: eco-gds

# The ECO's layout, views and own checks, every check of the command on its configuration, then the
# hand-off views against that run's timing
eco-signoff: eco-src eco-synth eco-views eco-checks eco-clock-report eco-equivalence eco-gds-layers
	$(SIGNOFF) run $(ECO_CONFIG)
	$(MAKE) eco-views-check

endif
