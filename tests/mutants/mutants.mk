# ----------------------------------------------------------------------
# mutants.mk
# Survivor mutants against the unit benches
# ----------------------------------------------------------------------

MUTANTS_DIR ?= $(BUILD)/mutants
SURVIVOR_MUTANTS = scripts/survivor_mutants.sh

.PHONY: survivor-mutants survivor-mutants-test
survivor-mutants:
	$(SURVIVOR_MUTANTS) $(MUTANTS_DIR)/survivors

# A patch that rewords a comment must come out not caught, and fail the run
survivor-mutants-test:
	@mkdir -p $(MUTANTS_DIR)
	@! $(SURVIVOR_MUTANTS) $(MUTANTS_DIR)/comment_only tests/mutants/comment_only.diff \
	  > $(MUTANTS_DIR)/comment_only.log 2>&1 || { cat $(MUTANTS_DIR)/comment_only.log; exit 1; }
	@cat $(MUTANTS_DIR)/comment_only.log
	@grep -q "^comment_only  *not caught: ctl passes ([0-9]* passed, 0 failed)$$" $(MUTANTS_DIR)/comment_only.log
	@grep -q "^survivor-mutants: 0 of 1 caught$$" $(MUTANTS_DIR)/comment_only.log
	@echo "survivor-mutants-test: the reworded comment is not caught, as expected"
