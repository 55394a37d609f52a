# ======================================================================
# model.mk
# Reference model checks and generated test inputs
# ======================================================================

MODEL_PYTHON ?= python3
MODEL_DIRECTORY := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIRECTORY := tests/cases

.PHONY: model-check cases

# self-test, then the bank mappings, which must also fail on plain parity
model-check:
	$(MODEL_PYTHON) $(MODEL_DIRECTORY)/test_model.py
	$(MODEL_PYTHON) $(MODEL_DIRECTORY)/check_banks.py
	if $(MODEL_PYTHON) $(MODEL_DIRECTORY)/check_banks.py --plain-parity > /dev/null; then \
		echo "plain parity banking was not caught"; exit 1; fi

cases:
	$(MODEL_PYTHON) $(MODEL_DIRECTORY)/make_cases.py --output $(CASES_DIRECTORY)
