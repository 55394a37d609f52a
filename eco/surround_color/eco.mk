# ----------------------------------------------------------------------
# eco.mk
# Release 1.2: surround color ECO on the routed layout of release 1.1
# ----------------------------------------------------------------------

# The release's own rules serve the ECO's sub-makes, which leave these out
ifndef ECO_STAGE

ECO_NAME     = surround_color
ECO_DIR      = eco/$(ECO_NAME)
ECO_BUILD    = $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      = $(ECO_BUILD)/src
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_FLOW     = $(ECO_BUILD)/flow
ECO_CONFIG   = signoff/dewarp_surround.toml
ECO_PATCHES  = $(sort $(wildcard $(ECO_DIR)/*.patch))

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# The released sources are copied and patched under build/, and the copy's design description names the
# copy's files; the released tree is never changed
ECO_COPIED = rtl tb model tests/cases design.json

$(ECO_BUILD)/stamps/src: flow-always
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) $(ECO_DIR)/design_copy.py,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_DIR)/design_copy.py $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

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
# ECO stages on the released routed database
# ----------------------------------------------------------------------

ECO_BASE_ODB = $(FLOW_DIR)/6_final.odb
ECO_PLAN     = $(ECO_FLOW)/eco_plan.tcl
export ECO_BASE_ODB ECO_PLAN ECO_FLOW ECO_DIR

define eco_layout
	@mkdir -p $(ECO_FLOW)
	$(LAYOUT_RUN) $(1) > $(ECO_FLOW)/$(2).log 2>&1 || { tail -30 $(ECO_FLOW)/$(2).log; exit 1; }
	@if grep -E '$(UNMATCHED)' $(ECO_FLOW)/$(2).log; then echo "$(2): a constraint matches nothing"; exit 1; fi
endef

# The edits: new registers with their cones from the resynthesized netlist, one AND-OR gate at each
# changed register and at the locator's sample value
$(ECO_PLAN): $(ECO_SYNTH_NETLIST) $(FLOW_DIR)/6_final.v $(ECO_DIR)/plan.py
	@mkdir -p $(ECO_FLOW)
	python3 $(ECO_DIR)/plan.py $(ECO_SYNTH_NETLIST) $(FLOW_DIR)/6_final.v $(CELL_LEF) $(CELL_LIB) $@.tmp
	@mv $@.tmp $@

ECO_SETTINGS = flow/settings.tcl flow/route_settings.tcl flow/load.tcl $(SDC_ALL)

$(ECO_BUILD)/stamps/patch: flow-always $(ECO_PLAN) $(ECO_BASE_ODB)
	$(call stamp,$(ECO_PLAN) $(ECO_BASE_ODB) $(ECO_DIR)/eco_patch.tcl $(ECO_SETTINGS),)

$(ECO_FLOW)/7_1_patch.odb $(ECO_FLOW)/7_1_patch.def $(ECO_FLOW)/7_1_patch.v $(ECO_FLOW)/7_1_relinked.txt &: $(ECO_BUILD)/stamps/patch
	$(call eco_layout,$(ECO_DIR)/eco_patch.tcl,7_1_patch)
	@grep -E "^(eco|scan chain)" $(ECO_FLOW)/7_1_patch.log

$(ECO_BUILD)/stamps/repair: flow-always $(ECO_FLOW)/7_1_patch.odb
	$(call stamp,$(ECO_FLOW)/7_1_patch.odb $(ECO_PLAN) $(ECO_DIR)/eco_repair.tcl $(ECO_DIR)/eco_hold.tcl $(ECO_SETTINGS),)

$(ECO_FLOW)/7_2_repair.odb: $(ECO_BUILD)/stamps/repair
	$(call eco_layout,$(ECO_DIR)/eco_repair.tcl,7_2_repair)
	@grep -E "^(eco|stage)" $(ECO_FLOW)/7_2_repair.log

$(ECO_BUILD)/stamps/route: flow-always $(ECO_FLOW)/7_2_repair.odb
	$(call stamp,$(ECO_FLOW)/7_2_repair.odb $(ECO_PLAN) $(ECO_DIR)/eco_route.tcl $(ECO_DIR)/eco_hold.tcl $(ECO_SETTINGS),)

$(ECO_FLOW)/5_2_route.odb: $(ECO_BUILD)/stamps/route
	$(call eco_layout,$(ECO_DIR)/eco_route.tcl,5_2_route)
	@grep -E "^(eco|stage|route)" $(ECO_FLOW)/5_2_route.log

.PHONY: eco-patch eco-repair eco-route
eco-patch: $(ECO_FLOW)/7_1_patch.odb
eco-repair: $(ECO_FLOW)/7_2_repair.odb
eco-route: $(ECO_FLOW)/5_2_route.odb

# ----------------------------------------------------------------------
# The release's final, GDS, view and check steps on the ECO's layout
# ----------------------------------------------------------------------

# A sub-make runs the release's own rules with the ECO's folders; the routed database is taken as
# given there (-o), so that the sub-make never walks back into the release's flow
ECO_MAKE = $(MAKE) ECO_STAGE=layout FLOW_DIR=$(ECO_FLOW) CONFIG=$(ECO_CONFIG) VIEWS_DIR=$(ECO_BUILD)/views \
           VIEWS_WORK=$(ECO_BUILD)/views_work CHECKS_DIR=$(ECO_BUILD)/checks SIGNOFF_RUN_DIR=$(BUILD)/signoff/dewarp_surround \
           SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_LOG=$(ECO_FLOW)/7_1_patch.log DESIGN_JSON=$(ECO_SRC)/design.json \
           -o $(ECO_FLOW)/5_2_route.odb

.PHONY: eco-final eco-gds eco-views eco-checks eco-views-check eco-clock-report eco-picture
eco-final: $(ECO_FLOW)/5_2_route.odb
	$(ECO_MAKE) final

eco-gds: eco-final
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# Scan flush on the ECO's final netlist, with the chain lengths that the patch printed, and the
# self-test against stuck cells on it
eco-checks: eco-gds
	$(ECO_MAKE) scan-flush bist-fault-final fourstate-netlist

# The ECO's final netlist proved register by register against the patched RTL, by the word-level
# netlist and the stages of its resynthesis
.PHONY: eco-equivalence
eco-equivalence: eco-final $(ECO_SYNTH_NETLIST)
	$(MAKE) ECO_STAGE=equivalence FLOW_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json \
	  EQUIV_NETLIST=$(ECO_FLOW)/6_final.v equivalence

eco-clock-report: eco-final
	$(ECO_MAKE) clock-report

eco-views-check: eco-views
	$(ECO_MAKE) views-check

# The ECO's picture marks every cell that it added to release 1.1's layout
eco-picture: eco-final
	python3 $(ECO_DIR)/new_cells.py $(FLOW_DIR)/6_final.def $(ECO_FLOW)/6_final.def $(ECO_FLOW)/new_cells.txt
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_PNG=$(ECO_FLOW)/layout_eco.png PICTURE_RESOLUTION=4.0 \
	  PICTURE_MARK=$(ECO_FLOW)/new_cells.txt $(PICTURE_RUN) $(ECO_DIR)/eco_picture.tcl > $(ECO_FLOW)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }
	@grep "^picture" $(ECO_FLOW)/picture.log

.PHONY: eco eco-signoff
eco: eco-gds

# The ECO's layout, views and own checks, every check of the command on its configuration, then the
# hand-off views against that run's timing
eco-signoff: eco-views eco-checks eco-clock-report
	$(SIGNOFF) run $(ECO_CONFIG)
	$(MAKE) eco-views-check

endif
