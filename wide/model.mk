# REFERENCE MODEL AND CASES OF THE 512-PIXEL DERIVATIVE
# The 2.1 model with wide/model.patch runs from a copy of its own, so that these targets never rebuild
# the derivative's full source copy that the bench and the flow read.

WIDE_MODEL_BUILD := $(WIDE_BUILD)/model
WIDE_MODEL_SRC   := $(WIDE_MODEL_BUILD)/src
WIDE_CASES_DIR   := tests/cases/wide

.PHONY: wide-model-src wide-model-src-run wide-model-test wide-cases wide-check-cases wide-model-compat

wide-model-src: lp140-src
	$(call when-changed,$(WIDE_MODEL_BUILD)/stamps/src,wide/model.patch $(wildcard $(LP140_SRC)/model/*.py),$(WIDE_MODEL_SRC)/model/wide_cases.py,wide-model-src-run)

wide-model-src-run:
	rm -rf $(WIDE_MODEL_SRC) && mkdir -p $(WIDE_MODEL_SRC)
	cp -r $(LP140_SRC)/model $(WIDE_MODEL_SRC)/
	find $(WIDE_MODEL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(WIDE_MODEL_SRC) -p1 --no-backup-if-mismatch --forward -s < wide/model.patch || { echo "wide: wide/model.patch does not apply"; exit 1; }

wide-model-test: wide-model-src
	cd $(WIDE_MODEL_SRC) && $(PYTHON) -m model.test_model

wide-cases: wide-model-src
	mkdir -p $(WIDE_CASES_DIR)
	cd $(WIDE_MODEL_SRC) && $(PYTHON) -m model.make_cases --width 512 --out $(CURDIR)/$(WIDE_CASES_DIR)

# Regenerate beside the committed cases and compare, so a change of the patch or its scenes that was
# not followed by `make wide-cases` fails here.
wide-check-cases: wide-model-src
	rm -rf $(WIDE_MODEL_BUILD)/cases && mkdir -p $(WIDE_MODEL_BUILD)/cases
	cd $(WIDE_MODEL_SRC) && $(PYTHON) -m model.make_cases --width 512 --quiet --out $(CURDIR)/$(WIDE_MODEL_BUILD)/cases
	diff -r -q $(WIDE_CASES_DIR) $(WIDE_MODEL_BUILD)/cases

# At 256 pixels the patched model must write the 2.1 cases byte for byte.
WIDE_COMPAT_CASES ?= $(LP140_SRC)/tests/cases

wide-model-compat: wide-model-src
	rm -rf $(WIDE_MODEL_BUILD)/cases_256 && mkdir -p $(WIDE_MODEL_BUILD)/cases_256
	cd $(WIDE_MODEL_SRC) && $(PYTHON) -m model.make_cases --width 256 --quiet --out $(CURDIR)/$(WIDE_MODEL_BUILD)/cases_256
	diff -r -q -x wide $(WIDE_MODEL_BUILD)/cases_256 $(WIDE_COMPAT_CASES)

# Each check above fails on a bad input: a model copy whose rows close at pixel column 255, a copy of
# the cases with one record changed, and a copy of the 2.1 cases with one record changed.
WIDE_MODEL_FAULT := $(WIDE_MODEL_BUILD)/fault

.PHONY: wide-model-faults

wide-model-faults: wide-model-src
	rm -rf $(WIDE_MODEL_FAULT) && mkdir -p $(WIDE_MODEL_FAULT)/src
	cp -r $(WIDE_MODEL_SRC)/model $(WIDE_MODEL_FAULT)/src/
	sed -i 's/if x == WIDTH - 1 and y % 2 == 1/if x == 255 and y % 2 == 1/' $(WIDE_MODEL_FAULT)/src/model/rsd_model.py
	grep -q 'if x == 255 and y % 2 == 1' $(WIDE_MODEL_FAULT)/src/model/rsd_model.py
	if (cd $(WIDE_MODEL_FAULT)/src && $(PYTHON) -m model.test_model > ../test.log 2>&1); then \
	  echo "wide-model-faults: the model tests pass with rows closing at x = 255"; exit 1; fi
	grep "^FAIL" $(WIDE_MODEL_FAULT)/test.log
	cp -r $(WIDE_CASES_DIR) $(WIDE_MODEL_FAULT)/cases
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(WIDE_MODEL_FAULT)/cases/far_columns/expect.hex
	if $(MAKE) --no-print-directory wide-check-cases WIDE_CASES_DIR=$(WIDE_MODEL_FAULT)/cases > $(WIDE_MODEL_FAULT)/check.log 2>&1; then \
	  echo "wide-model-faults: wide-check-cases passes on a changed record"; exit 1; fi
	grep "differ" $(WIDE_MODEL_FAULT)/check.log
	cp -r $(WIDE_COMPAT_CASES) $(WIDE_MODEL_FAULT)/cases_256
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(WIDE_MODEL_FAULT)/cases_256/list_full/expect.hex
	if $(MAKE) --no-print-directory wide-model-compat WIDE_COMPAT_CASES=$(WIDE_MODEL_FAULT)/cases_256 > $(WIDE_MODEL_FAULT)/compat.log 2>&1; then \
	  echo "wide-model-faults: wide-model-compat passes on a changed record"; exit 1; fi
	grep "differ" $(WIDE_MODEL_FAULT)/compat.log
	@echo "wide-model-faults: every check failed on its bad input"
