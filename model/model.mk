# REFERENCE MODEL AND TEST CASES
BUILD     ?= build
PYTHON    ?= python3
MODEL_OUT := $(BUILD)/model
CASES_DIR := tests/cases

.PHONY: model-test cases check-cases

model-test:
	$(PYTHON) -m model.test_model

cases:
	$(PYTHON) -m model.make_cases --out $(CASES_DIR)

# Regenerate beside the committed cases and compare, so a model or scene change that was not
# followed by `make cases` fails here. The 512-pixel cases in tests/cases/wide have their own check.
check-cases:
	rm -rf $(MODEL_OUT)/cases
	mkdir -p $(MODEL_OUT)/cases
	$(PYTHON) -m model.make_cases --quiet --out $(MODEL_OUT)/cases
	diff -r -q -x wide $(CASES_DIR) $(MODEL_OUT)/cases

