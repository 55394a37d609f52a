# ----------------------------------------------------------------------
# lockstep.mk
# Release 4.0 in lockstep with release 3.0
# ----------------------------------------------------------------------

LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP      = scripts/lockstep.sh

.PHONY: lockstep lockstep-test
lockstep:
	$(LOCKSTEP) $(LOCKSTEP_DIR)/all

# An output port gate that also waits for out_ready leaves the data behind when a pixel is taken into the
# empty port, which must show at the ports in the two runs with a random out_ready
LOCKSTEP_FAULT      = tests/cases/lockstep_wrong_enable.patch
LOCKSTEP_FAULT_RUNS = stream assertion
LOCKSTEP_FAULT_LOG  = $(LOCKSTEP_DIR)/lockstep_test.log

# A run that reaches a repaired case passes only from that case's first mismatch on
LOCKSTEP_WRONG_TABLE = tests/cases/lockstep_repaired_wrong.txt
LOCKSTEP_TABLE_LOG   = $(LOCKSTEP_DIR)/lockstep_table_test.log

lockstep-test:
	@mkdir -p $(LOCKSTEP_DIR)
	@! $(LOCKSTEP) --patch $(LOCKSTEP_FAULT) --runs "$(LOCKSTEP_FAULT_RUNS)" $(LOCKSTEP_DIR)/wrong_enable \
	  > $(LOCKSTEP_FAULT_LOG) 2>&1 || { cat $(LOCKSTEP_FAULT_LOG); exit 1; }
	@cat $(LOCKSTEP_FAULT_LOG)
	@grep -q "^lockstep: release 4.0 with lockstep_wrong_enable.patch$$" $(LOCKSTEP_FAULT_LOG)
	@grep -q "LOCKSTEP MISMATCH clk_[a-z]* cycle [0-9]* port out_data release 4.0 " $(LOCKSTEP_FAULT_LOG)
	@for run in $(LOCKSTEP_FAULT_RUNS); do \
	  grep -Eq "^$$run .* mismatches [1-9][0-9]* .* FAIL \(.*[0-9]+ mismatches\)$$" $(LOCKSTEP_FAULT_LOG) || { echo "lockstep-test: $$run did not fail on mismatches"; exit 1; }; \
	done
	@grep -q "^lockstep: FAIL ($(words $(LOCKSTEP_FAULT_RUNS)) of $(words $(LOCKSTEP_FAULT_RUNS)) runs," $(LOCKSTEP_FAULT_LOG)
	@echo "lockstep-test: the output gate waiting for out_ready fails as expected"
	@! $(LOCKSTEP) --repaired $(LOCKSTEP_WRONG_TABLE) --runs assertion $(LOCKSTEP_DIR)/wrong_table \
	  > $(LOCKSTEP_TABLE_LOG) 2>&1 || { cat $(LOCKSTEP_TABLE_LOG); exit 1; }
	@grep -q "^assertion .* FAIL (.*first mismatch is not the repaired case at 580118.461 ns on reg_ack" $(LOCKSTEP_TABLE_LOG)
	@echo "lockstep-test: a repaired case one core cycle off fails as expected"
