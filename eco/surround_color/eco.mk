# ----------------------------------------------------------------------
# eco.mk
# Release 1.2: surround color ECO on the routed layout of release 1.1
# ----------------------------------------------------------------------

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

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) FLOW_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json synth
