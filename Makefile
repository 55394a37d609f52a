# ======================================================================
# Makefile
# Build, test and sign-off entry points of dewarp
# ======================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := test

BUILD        ?= build
SIGNOFF      ?= signoff
CONFIG       ?= signoff/dewarp.toml

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include scripts/analysis.mk
include scripts/timing.mk
include scripts/checks.mk
include scripts/lockstep.mk
include scripts/register_proofs.mk
include scripts/power.mk
include tests/mutants/mutants.mk

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

# The project's own checks, then the bench on the RTL through the sign-off command
.PHONY: test
test: model-check check-floorplan-test scan-swap-test check-scan-test global-route-check-test register-activity-test unit bist-fault \
      bench-extra bench-extra-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test

# The testbench's runs beyond design.json's twelve, which the sign-off's bench check leaves to coverage
# and mutants; a run name that the bench does not know must fail
EXTRA_RUNS ?= zoom acknowledge unseen_acknowledge late_window bist_lines

.PHONY: bench-extra bench-extra-test
bench-extra:
	scripts/bench_runs.sh $(BUILD)/bench_extra $(EXTRA_RUNS)

bench-extra-test:
	@! scripts/bench_runs.sh $(BUILD)/bench_extra_test no_such_run > $(BUILD)/bench_extra_test.log 2>&1 \
	  || { cat $(BUILD)/bench_extra_test.log; exit 1; }
	@grep -q "^no_such_run .* FAIL" $(BUILD)/bench_extra_test.log
	@echo "bench-extra-test: an unknown run fails as expected"

# Unit benches of the locator, the back end, the front end and the register block
UNIT_BENCHES ?= locator back_end front_end calib_store ctl
UNIT_DIR      = $(BUILD)/unit

.PHONY: unit
unit: $(foreach b,$(UNIT_BENCHES),unit-$(b))

unit-%:
	@mkdir -p $(UNIT_DIR)/$*
	scripts/run_unit.sh $* $(UNIT_DIR)/$*

# ----------------------------------------------------------------------
# Continuous integration: the flow through placement and its checks
# ----------------------------------------------------------------------

.PHONY: ci-flow early
ci-flow: place place-def equivalence early check-floorplan check-spares-test

early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.def

# ----------------------------------------------------------------------
# Sign-off: the whole layout, the project's own checks, every check of the command, then the hand-off
# views against the run's timing
# ----------------------------------------------------------------------

# One sign-off run at a time; the lockstep comparison with release 2.1 and the survivor mutants run here
# and not in CI
.PHONY: signoff
signoff: flow views checks clock-report lockstep survivor-mutants frame-power
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) views-check

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)/flow $(BUILD)/unit $(BUILD)/signoff
