# ----------------------------------------------------------------------
# register_proofs.mk
# Units of release 4.0 proved against release 3.0
# ----------------------------------------------------------------------

PROOF_DIR ?= $(BUILD)/proofs

# unit:clocks:resets, each reset low active
PROOF_UNITS ?= locator:clk:rst_n \
               warp:clk:rst_n \
               sampler:clk:rst_n \
               calib_store:clk:rst_n \
               value_ring:clk:rst_n \
               tile_cache:clk:rst_n \
               sensor_ring:clk_pix,clk_core:rst_pix_n,rst_core_n,rst_ring_core_n

.PHONY: register-proofs register-proofs-test
register-proofs:
	$(PROOF_RUN) $(PROOF_DIR)/all $(PROOF_UNITS)

# The tile cache's output row counter cut to 9 bits flags the last pixel at row 511 too, which the
# proof must find as a difference, not leave undecided
PROOF_FAULT     = tests/cases/register_cut_narrow.patch
PROOF_FAULT_LOG = $(PROOF_DIR)/register_proofs_test.log

register-proofs-test:
	@mkdir -p $(PROOF_DIR)
	@! $(PROOF_RUN) --patch $(PROOF_FAULT) $(PROOF_DIR)/cut_narrow tile_cache:clk:rst_n \
	  > $(PROOF_FAULT_LOG) 2>&1 || { cat $(PROOF_FAULT_LOG); exit 1; }
	@cat $(PROOF_FAULT_LOG)
	@grep -q "^register proofs: release 4.0 with register_cut_narrow.patch$$" $(PROOF_FAULT_LOG)
	@grep -q "^tile_cache: FAIL (exit 1, .*differ" $(PROOF_FAULT_LOG)
	@grep -q "^register proofs: FAIL (1 of 1 units)$$" $(PROOF_FAULT_LOG)
	@echo "register-proofs-test: the narrow output row counter fails its proof as expected"
