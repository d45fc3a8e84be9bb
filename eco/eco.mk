# RELEASE 1.1 ECO
# The patches in eco/ apply to a copy of the frozen sources in build/eco/src. The copy is synthesized with the
# frozen synthesis script, and the layout script puts the difference into the routed 1.0 database.

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc' 2>/dev/null))

ECO_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)
ECO_NETLIST   := $(ECO_BUILD)/synth/sittella_rsd.v

.PHONY: eco-src eco-src-run eco-synth eco-synth-run eco-bench

eco-src:
	$(call when-changed,$(ECO_BUILD)/stamps/src,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_SRC)/rtl/sittella_rsd.sv,eco-src-run)

eco-src-run:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases --quiet --out tests/cases

eco-synth: eco-src
	$(call when-changed,$(ECO_BUILD)/stamps/synth,$(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,$(ECO_NETLIST),eco-synth-run)

eco-synth-run: export FLOW_SCAN_FREE = 1
eco-synth-run:
	$(call run-synthesis,sittella_rsd,$(ECO_RTL_FILES),$(SYNTH_SDC),$(ECO_NETLIST),$(ECO_BUILD)/logs/synth.log)
	$(call cell-counts,$(ECO_NETLIST),sittella_rsd,$(ECO_BUILD)/reports/synth_cells.txt)

# TESTBENCH OF THE PATCHED RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO_BUILD)/signoff/bench
