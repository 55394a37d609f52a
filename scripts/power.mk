# ----------------------------------------------------------------------
# power.mk
# Power by unit and class, and on the frame window
# ----------------------------------------------------------------------

POWER_DIR         ?= $(BUILD)/analysis
POWER_SIGNOFF_DIR ?= $(SIGNOFF_RUN_DIR)
POWER_WORKLOADS   ?= frame
POWER_THREADS     ?= 4
POWER_BENCH       ?=
POWER_TABLE        = python3 scripts/power_table.py
POWER_LEFS         = $(CELL_LEF) $(MACRO_LEFS)
FRAME_POWER_DIR    = $(POWER_DIR)/frame_power

.PHONY: power-table frame-power power-table-test

# The sign-off's instance power on the power workload, its memory additions apart and its total held
# to the report's; like the pictures, the layout is read as it is and never rebuilt
power-table:
	@mkdir -p $(POWER_DIR)
	$(POWER_TABLE) $(POWER_SIGNOFF_DIR)/power/instances.tsv $(FINAL_DEF) $(POWER_LEFS) --additions $(CONFIG) \
	  --total $(POWER_SIGNOFF_DIR)/report.json --out $(POWER_DIR)/power_table > $(POWER_DIR)/power_table.log \
	  || { cat $(POWER_DIR)/power_table.log; exit 1; }
	@cat $(POWER_DIR)/power_table/power_table.txt

# The final layout on the bench's frame window (POWER_WORKLOADS="frame virus" adds the power workload),
# without memory additions, each workload's table beside its instance power; POWER_BENCH names another
# release's bench
frame-power:
	@mkdir -p $(FRAME_POWER_DIR)
	THREADS=$(POWER_THREADS) POWER_BENCH=$(POWER_BENCH) scripts/frame_power.sh $(FLOW_DIR)/6_final.v \
	  $(FLOW_DIR)/6_final.def $(FRAME_POWER_DIR) $(POWER_WORKLOADS) 2>&1 | tee $(FRAME_POWER_DIR)/frame_power.log
	for workload in $(POWER_WORKLOADS); do \
	  $(POWER_TABLE) $(FRAME_POWER_DIR)/$$workload/instances.tsv $(FLOW_DIR)/6_final.def $(POWER_LEFS) \
	    --total $(FRAME_POWER_DIR)/$$workload/totals.tsv --out $(FRAME_POWER_DIR)/$$workload/table \
	    > $(FRAME_POWER_DIR)/$$workload/table.log || { cat $(FRAME_POWER_DIR)/$$workload/table.log; exit 1; }; \
	  echo "== $$workload"; cat $(FRAME_POWER_DIR)/$$workload/table/power_table.txt; \
	done

# A table with an unparsed line, an instance that the layout does not hold and a row whose total is
# not the sum of its parts must be refused, each by name, and so must the sign-off's table against a
# total of 100 mW
power-table-test:
	@mkdir -p $(POWER_DIR)
	@rm -rf $(POWER_DIR)/power_table_bad
	@! $(POWER_TABLE) tests/cases/power_table_bad.tsv $(FINAL_DEF) $(POWER_LEFS) --out $(POWER_DIR)/power_table_bad \
	  > $(POWER_DIR)/power_table_test.log
	@grep -q "^power table: tests/cases/power_table_bad.tsv line 5: unparsed number" $(POWER_DIR)/power_table_test.log
	@grep -q "^power table: instance u_scaler.u_cell of the power table is not in the DEF$$" $(POWER_DIR)/power_table_test.log
	@grep -q "^power table: tests/cases/power_table_bad.tsv line 7: total .* differs from the sum of its parts" \
	  $(POWER_DIR)/power_table_test.log
	@grep -q "^power table: FAIL$$" $(POWER_DIR)/power_table_test.log
	@! $(POWER_TABLE) $(POWER_SIGNOFF_DIR)/power/instances.tsv $(FINAL_DEF) $(POWER_LEFS) \
	  --total tests/cases/power_totals_bad.tsv --out $(POWER_DIR)/power_table_bad > $(POWER_DIR)/power_totals_test.log
	@grep -q "^power table: the rows sum to [0-9.]* mW, the stated total in tests/cases/power_totals_bad.tsv is 100.000 mW$$" \
	  $(POWER_DIR)/power_totals_test.log
	@! test -e $(POWER_DIR)/power_table_bad/power_table.txt || { echo "power-table-test: a table was written"; exit 1; }
	@echo "power-table-test: the bad power table and the wrong total fail as expected"
