# RELEASE 5.0, 512-PIXEL DERIVATIVE
# The 4.1 sources with the patches of wide/ (model, RTL, testbench and unit tests), copied to build/wide/src.
# The derivative's own cases are committed in tests/cases/wide and reach the copy with the rest of tests/.

WIDE_BUILD   := build/wide
WIDE_SRC     := $(WIDE_BUILD)/src
WIDE_CONFIG  := signoff/$(TOP)_wide.toml
WIDE_PATCHES := $(wildcard wide/model.patch wide/rtl.patch wide/tb.patch wide/unit.patch)

WIDE_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("wide/design.json"))["files"]))' 2>/dev/null)

.PHONY: wide-src wide-src-run

wide-src: compact-src
	$(call when-changed,$(WIDE_BUILD)/stamps/src,$(C140_BUILD)/stamps/src $(WIDE_PATCHES),$(WIDE_SRC)/rtl/sittella_rsd.sv,wide-src-run)

wide-src-run:
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_BUILD)
	cp -r $(C140_SRC) $(WIDE_SRC)
	find $(WIDE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(WIDE_PATCHES); do \
	  patch -d $(WIDE_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "wide: $$patch does not apply"; exit 1; }; \
	done
