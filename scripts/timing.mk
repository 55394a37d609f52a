# ----------------------------------------------------------------------
# timing.mk
# Hold cells, setup slack by unit and kept endpoint slack
# ----------------------------------------------------------------------

TIMING_DIR      ?= $(BUILD)/analysis/timing
TIMING_CORNERS   = slow typ fast
TIMING_SCRIPTS   = scripts/timing_session.tcl flow/load.tcl flow/route_settings.tcl flow/parasitics.tcl

# Release 3.0's final layout (run K5) with the parasitics of its sign-off run S37, and that run's worst slacks
TIMING_RECORD   ?= $(RELEASE_30_DIR)
TIMING_DEF      ?= $(TIMING_RECORD)/6_final.def
TIMING_SPEF_slow ?= $(TIMING_RECORD)/signoff/parasitics/$(CORNER).spef
TIMING_SPEF_typ  ?= $(TIMING_RECORD)/signoff/parasitics/$(TYP_CORNER).spef
TIMING_SPEF_fast ?= $(TIMING_RECORD)/signoff/parasitics/$(FAST_CORNER).spef
TIMING_LAYOUT   ?= release 3.0's final layout (commit 16a87d8, run K5) with the parasitics of sign-off run S37
TIMING_SIGNOFF  ?= --signoff-setup 0.459 --signoff-hold 0.099

# ----------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------

# Arguments: folder, mode, corner, DEF, SPEF, 1 if the SPEF is nominal, 1 for the hold cells
define timing_session
$(1)/$(2)_$(3)/session.log: $(4) $(5) $(TIMING_SCRIPTS) $(SDC_$(2))
	@mkdir -p $$(@D)
	TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$$(@D) TIMING_DEF=$(4) TIMING_SPEF=$(5) TIMING_SPEF_NOMINAL=$(6) \
	  TIMING_HOLD_CELLS=$(7) $$(LAYOUT_RUN) scripts/timing_session.tcl > $$@.tmp 2>&1 || { tail -30 $$@.tmp; exit 1; }
	@if grep -E '$$(UNMATCHED)' $$@.tmp; then echo "timing session $(2) $(3): a constraint matches nothing"; exit 1; fi
	@if grep -E '$$(TIMER_MESSAGES)' $$@.tmp; then echo "timing session $(2) $(3): the timer warned"; exit 1; fi
	@mv $$@.tmp $$@
	@grep "^timing session" $$@
endef

TIMING_SESSIONS = $(foreach m,$(MODES),$(foreach c,$(TIMING_CORNERS),$(TIMING_DIR)/sessions/$(m)_$(c)/session.log))
$(foreach m,$(MODES),$(foreach c,$(TIMING_CORNERS),\
  $(eval $(call timing_session,$(TIMING_DIR)/sessions,$(m),$(c),$(TIMING_DEF),$(TIMING_SPEF_$(c)),0,1))))

# ----------------------------------------------------------------------
# Tables and the kept endpoints
# ----------------------------------------------------------------------

.PHONY: timing-analysis kept-endpoints

timing-analysis: $(TIMING_DIR)/summary.txt

$(TIMING_DIR)/summary.txt: $(TIMING_SESSIONS) scripts/timing_tables.py
	python3 scripts/timing_tables.py tables $(TIMING_DIR)/sessions $(TIMING_DIR) --layout "$(TIMING_LAYOUT)" \
	  $(TIMING_SIGNOFF) > $(TIMING_DIR)/tables.log || { cat $(TIMING_DIR)/tables.log; exit 1; }
	@sed -n '/^Worst slack/,/^$$/p' $@

# The committed list is written from release 3.0's layout alone
kept-endpoints: $(TIMING_DIR)/summary.txt
	cp $(TIMING_DIR)/kept_endpoints.txt flow/kept_endpoints.txt

# ----------------------------------------------------------------------
# Kept endpoint slack of a final layout
# ----------------------------------------------------------------------

# The final DEF is extracted as the routed stages extract it, and the slow corner's capacitance scale is
# applied in the session; func and mbist are timed at the slow corner
KEPT_DIR     ?= $(BUILD)/analysis/kept_slack
KEPT_LIST    ?= flow/kept_endpoints.txt
KEPT_DEF     ?= $(FLOW_DIR)/6_final.def
KEPT_LAYOUT  ?= $(KEPT_DEF)
KEPT_NOMINAL  = $(KEPT_DIR)/nominal.spef
KEPT_MODES    = func mbist

$(KEPT_NOMINAL): $(KEPT_DEF) flow/extract.tcl
	@mkdir -p $(@D)
	FINAL_DEF=$< VIEWS_NOMINAL_SPEF=$@.tmp $(EXTRACT_RUN) flow/extract.tcl > $(KEPT_DIR)/extract.log 2>&1 \
	  || { tail -30 $(KEPT_DIR)/extract.log; exit 1; }
	@mv $@.tmp $@

$(foreach m,$(KEPT_MODES),$(eval $(call timing_session,$(KEPT_DIR)/sessions,$(m),slow,$(KEPT_DEF),$(KEPT_NOMINAL),1,0)))

.PHONY: check-kept-slack check-kept-slack-test
check-kept-slack: $(foreach m,$(KEPT_MODES),$(KEPT_DIR)/sessions/$(m)_slow/session.log)
	python3 scripts/timing_tables.py check $(KEPT_LIST) $(KEPT_DIR)/sessions --layout "$(KEPT_LAYOUT)"

# Release 3.0's own layout against a list whose bound is raised to 1.5 ns must fail on the 25 kept
# endpoints between the two bounds, the warp's frame_done the worst of them
KEPT_TEST_DIR = $(TIMING_DIR)/kept_test
check-kept-slack-test: $(foreach m,$(KEPT_MODES),$(TIMING_DIR)/sessions/$(m)_slow/session.log)
	@mkdir -p $(KEPT_TEST_DIR)
	sed -f tests/cases/kept_bound_raised.sed $(KEPT_LIST) > $(KEPT_TEST_DIR)/kept_endpoints.txt
	@! cmp -s $(KEPT_LIST) $(KEPT_TEST_DIR)/kept_endpoints.txt || { echo "check-kept-slack-test: the bound did not change"; exit 1; }
	@! python3 scripts/timing_tables.py check $(KEPT_TEST_DIR)/kept_endpoints.txt $(TIMING_DIR)/sessions \
	  --layout "$(TIMING_LAYOUT)" > $(KEPT_TEST_DIR)/check.log
	@grep -q "^KEPT SLACK FAIL: 25 kept endpoints below 1.5 ns$$" $(KEPT_TEST_DIR)/check.log
	@grep -A1 "^KEPT SLACK FAIL" $(KEPT_TEST_DIR)/check.log | grep -q "^  u_warp.frame_done\$$_DFF_PN0_/D 1.071 ns (3.0 1.071)$$"
	@grep "^KEPT SLACK FAIL" $(KEPT_TEST_DIR)/check.log
	@echo "check-kept-slack-test: the raised bound fails as expected"
