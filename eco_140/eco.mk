# RELEASE 2.1, METAL-ONLY CHANGE ON RELEASE 2.0
# The patches in eco_140/ apply after those of eco/ to a copy of the frozen sources in build/eco_140/src. The
# copy is synthesized with the 2.0 settings, and the layout script puts the difference into the routed 2.0
# database on its spare cells, in metal and vias alone.

ECO140_BUILD   := build/eco_140
ECO140_SRC     := $(ECO140_BUILD)/src
ECO140_CONFIG  := signoff/$(TOP)_140_eco.toml
ECO140_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco_140/*.patch))

ECO140_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco_140/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco140-src eco140-src-run eco140-bench eco140-ci-bench

eco140-src:
	$(call when-changed,$(ECO140_BUILD)/stamps/src,$(ECO140_PATCHES) $(ECO_COPIED),$(ECO140_SRC)/rtl/sittella_rsd.sv,eco140-src-run)

eco140-src-run:
	rm -rf $(ECO140_SRC) && mkdir -p $(ECO140_SRC)
	cp -r rtl tb model tests $(ECO140_SRC)/
	find $(ECO140_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO140_PATCHES); do \
	  patch -d $(ECO140_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "eco_140: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO140_SRC) && $(PYTHON) -m model.make_cases --quiet --out tests/cases

# TESTBENCH OF THE 2.1 RTL
eco140-bench: eco140-src
	signoff run $(ECO140_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO140_BUILD)/signoff/bench

eco140-ci-bench: eco140-src
	signoff run $(ECO140_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(ECO140_BUILD)/signoff/ci-bench

# SYNTHESIS
# The 2.1 RTL with the frozen synthesis script and the 2.0 clock.
ECO140_NETLIST := $(ECO140_BUILD)/synth/sittella_rsd.v
ECO140_PERIOD  := $(shell sed -n 's/^export CORE_PERIOD *= *//p' grade_140/config.mk)

.PHONY: eco140-synth eco140-synth-run

eco140-synth: eco140-src
	$(call when-changed,$(ECO140_BUILD)/stamps/synth,$(ECO140_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl grade_140/config.mk,$(ECO140_NETLIST),eco140-synth-run)

eco140-synth-run: export FLOW_SCAN_FREE = 1
eco140-synth-run: export CORE_PERIOD = $(ECO140_PERIOD)
eco140-synth-run:
	$(call run-synthesis,sittella_rsd,$(ECO140_RTL_FILES),$(SYNTH_SDC),$(ECO140_NETLIST),$(ECO140_BUILD)/logs/synth.log)
	$(call cell-counts,$(ECO140_NETLIST),sittella_rsd,$(ECO140_BUILD)/reports/synth_cells.txt)

# PATCH ON THE SPARES
# The logic that differs between the routed 2.0 netlist and the 2.1 synthesis, mapped onto the free spare
# types of the layout. GRADE_FINAL_NETLIST is the netlist that the routed 2.0 database writes.
ECO140_PATCH_DIR    := $(ECO140_BUILD)/patch
GRADE_FINAL_ODB     := $(GRADE_WORK)/results/ihp-sg13g2/sittella_rsd/eco/6_final.odb
GRADE_FINAL_NETLIST := $(GRADE_WORK)/results/ihp-sg13g2/sittella_rsd/eco/6_final.v
ECO140_PATCH        := $(ECO140_PATCH_DIR)/patch.json

.PHONY: eco140-patch eco140-patch-run

eco140-patch: eco140-synth grade-views
	$(call when-changed,$(ECO140_BUILD)/stamps/patch,$(ECO140_NETLIST) $(GRADE_FINAL_NETLIST) eco_140/spare_patch.py $(GRADE_BUILD)/flow/sittella_rsd.final.def \
	  eco/netlist_patch.py,$(ECO140_PATCH),eco140-patch-run)

eco140-patch-run:
	$(call spare-patch,$(ECO140_NETLIST),$(GRADE_FINAL_NETLIST),$(ECO140_PATCH_DIR),$(GRADE_BUILD)/flow/sittella_rsd.final.def)
	@exit $$(cat $(ECO140_PATCH_DIR)/exit_status)

# LAYOUT
# The change runs in a flow folder of its own, which starts from a copy of the final 2.0 database and takes
# the names of the 2.0 build's results under build/eco_140, so the fill, view and check rules serve it.
ECO140_WORK     := $(abspath $(ECO140_BUILD)/flow/orfs)
ECO140_RESULTS  := $(ECO140_WORK)/results/ihp-sg13g2/sittella_rsd/eco
ECO140_FLOW     := $(ECO140_BUILD)/flow
ECO140_REPORTS  := $(ECO140_FLOW)/reports
ECO140_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath grade_140/config.mk) \
                   WORK_HOME=$(ECO140_WORK) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=eco
ECO140_FINAL_DEF := $(ECO140_FLOW)/sittella_rsd.final.def
ECO140_FINAL_GDS := $(ECO140_FLOW)/sittella_rsd.gds
ECO140_VIEWS     := $(ECO140_BUILD)/views

# The 2.0 rules with this release's folders.
ECO140_AS_BUILD = $(GRADE_AS_BUILD) FLOW_BUILD=$(ECO140_FLOW) FLOW_WORK=$(ECO140_WORK) FILL_BUILD=$(ECO140_BUILD)/fill \
  VIEWS_DIR=$(ECO140_VIEWS) ABSTRACT_BUILD=$(ECO140_BUILD)/abstract HANDOFF_BUILD=$(ECO140_BUILD)/handoff \
  NETCHECK_DIR=$(ECO140_BUILD)/netcheck NETCHECK_NETLIST=$(ECO140_VIEWS)/sittella_rsd.v RTL_FILES="$(ECO140_RTL_FILES)" \
  CONFIG=$(ECO140_CONFIG) FILL_CONFIG=signoff/$(TOP)_140_eco_filled.toml SIGNOFF_DIR=build/signoff/$(TOP)_140_eco \
  SIGNOFF_REPORT=build/signoff/$(TOP)_140_eco/report.json EM_SIGNOFF_DIR=build/signoff/$(TOP)_140_eco

.PHONY: eco140-layout eco140-layout-run eco140-views eco140-views-run

eco140-layout: eco140-patch
	$(call when-changed,$(ECO140_BUILD)/stamps/layout,$(ECO140_BUILD)/stamps/patch eco_140/layout.tcl eco/figures.tcl \
	  $(ECO_HOOKS) flow/extract.tcl flow/write_def.tcl,$(ECO140_FINAL_GDS),eco140-layout-run)

eco140-layout-run:
	rm -rf $(ECO140_WORK) $(ECO140_FLOW) && mkdir -p $(ECO140_RESULTS) $(ECO140_REPORTS) $(ECO140_FLOW)/logs
	cp $(GRADE_FINAL_ODB) $(ECO140_RESULTS)/5_eco_start.odb
	cp $(GRADE_WORK)/results/ihp-sg13g2/sittella_rsd/eco/6_1_fill.sdc $(ECO140_RESULTS)/5_eco_start.sdc
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_FIGURES=$(abspath eco/figures.tcl) ECO_PATCH=$(abspath $(ECO140_PATCH_DIR))/patch.tcl \
	  ECO_SPEF_STEM=$(abspath $(GRADE_BUILD))/flow/parasitics/final ECO_REPORT_DIR=$(abspath $(ECO140_REPORTS)) \
	  ECO_RESULTS_DIR=$(ECO140_RESULTS) \
	  $(ECO140_ORFS) run RUN_SCRIPT=$(abspath eco_140/layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  > $(ECO140_FLOW)/logs/eco_layout.log 2>&1 || { tail -30 $(ECO140_FLOW)/logs/eco_layout.log; exit 1; }
	@grep "^ECO" $(ECO140_FLOW)/logs/eco_layout.log
	cp $(ECO140_RESULTS)/5_eco_start.sdc $(ECO140_RESULTS)/6_1_fill.sdc
	$(ECO140_ORFS) do-6_report do-gds > $(ECO140_FLOW)/logs/final_report.log 2>&1 || { tail -30 $(ECO140_FLOW)/logs/final_report.log; exit 1; }
	ODB_FILE=$(ECO140_RESULTS)/6_final.odb DEF_FILE=$(abspath $(ECO140_FINAL_DEF)) $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(ECO140_FLOW)/logs/write_final_def.log 2>&1
	cp $(ECO140_RESULTS)/6_final.gds $(ECO140_FINAL_GDS)
	$(call extract-corners,$(ECO140_FINAL_DEF),$(ECO140_FLOW)/parasitics/final,$(ECO140_FLOW)/logs/extract_final.log)

# FILL AND HAND-OFF VIEWS
eco140-views: eco140-layout
	$(call when-changed,$(ECO140_BUILD)/stamps/views,$(ECO140_BUILD)/stamps/layout flow/fill.tcl flow/fill.json scripts/fill/add_fill.py \
	  scripts/fill/check_fill.py scripts/fill/density.py flow/views.tcl flow/abstract.tcl scripts/lef_abstract.py \
	  flow/final_timing.tcl flow/handoff_sdc.tcl scripts/handoff_check.py constraints/func.sdc constraints/shift.sdc,\
	  $(ECO140_VIEWS)/sittella_rsd_fast.lib,eco140-views-run)

eco140-views-run:
	mkdir -p $(ECO140_BUILD)/fill/logs
	$(MAKE) --no-print-directory fill-run $(ECO140_AS_BUILD)
	$(MAKE) --no-print-directory views-run $(ECO140_AS_BUILD)

# TIMING OF THE CHANGE
# Slack at both corners on the extraction of the routed 2.1 layout, with every path through the spares used.
.PHONY: eco140-timing

eco140-timing: eco140-layout
	ECO_FIGURES=$(abspath eco/figures.tcl) ECO_SPEF_STEM=$(abspath $(ECO140_FLOW))/parasitics/final ECO_REPORT_DIR=$(abspath $(ECO140_REPORTS)) \
	  $(ECO140_ORFS) run RUN_SCRIPT=$(abspath eco_140/timing.tcl) RUN_LOG_NAME_STEM=eco_timing > $(ECO140_REPORTS)/timing.txt 2>&1 \
	  || { tail -20 $(ECO140_REPORTS)/timing.txt; exit 1; }
	@grep "^ECO" $(ECO140_REPORTS)/timing.txt

# EQUIVALENCE OF THE 2.1 LAYOUT
# The 2.1 layout's netlist, without the scan outputs, is proved equal to the 2.1 RTL. Against the 2.0 RTL
# (release 1.1's) the checker must find the difference.
ECO140_EQUIVALENCE := $(ECO140_BUILD)/equivalence

.PHONY: eco140-equivalence eco140-equivalence-fault eco140-equivalence-netlist

eco140-equivalence-netlist: eco140-layout
	rm -rf $(ECO140_EQUIVALENCE) && mkdir -p $(ECO140_EQUIVALENCE)/in $(ECO140_EQUIVALENCE)/fault/in
	NETLIST_DB=$(ECO140_RESULTS)/6_final.odb NETLIST_FILE=$(abspath $(ECO140_EQUIVALENCE))/in/netlist.v $(ECO140_ORFS) run \
	  RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=equivalence_netlist \
	  > $(ECO140_FLOW)/logs/equivalence_netlist.log 2>&1 || { tail -20 $(ECO140_FLOW)/logs/equivalence_netlist.log; exit 1; }
	cp $(ECO140_EQUIVALENCE)/in/netlist.v $(ECO140_EQUIVALENCE)/fault/in/netlist.v

eco140-equivalence: eco140-equivalence-netlist
	$(call equivalence-reference,sittella_rsd,$(ECO140_RTL_FILES),scan_out,$(ECO140_EQUIVALENCE)/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(ECO140_EQUIVALENCE))

eco140-equivalence-fault: eco140-equivalence-netlist
	$(call equivalence-reference,sittella_rsd,$(ECO_RTL_FILES),scan_out,$(ECO140_EQUIVALENCE)/fault/in/ref.v)
	$(call check-difference,sittella_rsd,$(ECO140_EQUIVALENCE)/fault)
	@echo "eco140-equivalence-fault: the checker told the 2.1 layout from the 2.0 RTL, as it must"

# REFUSAL OF A CHANGE THAT NEEDS NEW CELLS
# An 8-bit scratch register on top of the 2.1 RTL needs eight cfg_clk flops, and 2.0 has six spare flops on
# that clock, three of them free after 2.1. The patch script must refuse it and make no patch.
ECO140_FAULT       := $(ECO140_BUILD)/fault
ECO140_FAULT_FILES  = $(subst $(ECO140_SRC)/,$(ECO140_FAULT)/src/,$(ECO140_RTL_FILES))

.PHONY: eco140-spare-fault

eco140-spare-fault: eco140-src grade-views
	rm -rf $(ECO140_FAULT) && mkdir -p $(ECO140_FAULT)/src
	cp -r $(ECO140_SRC)/rtl $(ECO140_FAULT)/src/
	patch -d $(ECO140_FAULT)/src -p1 -s < tests/faults/spares/scratch_register.patch
	CORE_PERIOD=$(ECO140_PERIOD) FLOW_SCAN_FREE=1 $(MAKE) --no-print-directory eco140-fault-synth
	$(call spare-patch,$(ECO140_FAULT)/synth.v,$(GRADE_FINAL_NETLIST),$(ECO140_FAULT)/patch,$(GRADE_BUILD)/flow/sittella_rsd.final.def)
	@status=$$(cat $(ECO140_FAULT)/patch/exit_status); \
	  if [ $$status -eq 3 ] && grep -q "cfg_clk registers" $(ECO140_FAULT)/patch/refused.txt && [ ! -f $(ECO140_FAULT)/patch/patch.json ]; then \
	    echo "eco140-spare-fault: the patch script refused a change that needs new flops, as it must"; \
	  else \
	    echo "eco140-spare-fault: exit $$status, the patch script did not refuse the change"; exit 1; \
	  fi

.PHONY: eco140-fault-synth
eco140-fault-synth:
	$(call run-synthesis,sittella_rsd,$(ECO140_FAULT_FILES),$(SYNTH_SDC),$(ECO140_FAULT)/synth.v,$(ECO140_FAULT)/synth.log)

# MASKS THAT CHANGE
# Per-layer comparison of the 2.0 and 2.1 filled GDS. Only interconnect layers may differ; the comparison
# must fail on a copy of the 2.1 GDS with one cell moved by a site.
ECO140_FILLED_GDS := $(ECO140_BUILD)/fill/sittella_rsd_filled.gds
GRADE_FILLED_GDS  := $(GRADE_BUILD)/fill/sittella_rsd_filled.gds

.PHONY: eco140-compare-masks eco140-compare-masks-fault eco140-compare-lef

eco140-compare-masks: eco140-views
	mkdir -p $(ECO140_REPORTS)
	$(FILL_PYTHON) scripts/compare_masks.py --before $(GRADE_FILLED_GDS) --after $(ECO140_FILLED_GDS) --top $(TOP) \
	  --out $(ECO140_REPORTS)/masks.txt

eco140-compare-masks-fault: eco140-views
	mkdir -p $(ECO140_BUILD)/fault/masks
	$(FILL_PYTHON) tests/faults/masks/move_cell.py --gds $(ECO140_FILLED_GDS) --top $(TOP) --out $(ECO140_BUILD)/fault/masks/moved.gds
	@if $(FILL_PYTHON) scripts/compare_masks.py --before $(GRADE_FILLED_GDS) --after $(ECO140_BUILD)/fault/masks/moved.gds --top $(TOP) \
	    > $(ECO140_BUILD)/fault/masks/compare.txt; then \
	  cat $(ECO140_BUILD)/fault/masks/compare.txt; echo "eco140-compare-masks-fault: a moved cell passed"; exit 1; \
	else \
	  grep "FAIL\|base" $(ECO140_BUILD)/fault/masks/compare.txt | head -5; \
	  echo "eco140-compare-masks-fault: the comparison failed on a moved cell, as it must"; \
	fi

# The 2.1 abstract must be release 2.0's, byte for byte and by the abstract comparison.
eco140-compare-lef: eco140-views
	$(PYTHON) scripts/compare_lef.py --reference $(GRADE_VIEWS)/sittella_rsd.lef --candidate $(ECO140_VIEWS)/sittella_rsd.lef
	cmp $(GRADE_VIEWS)/sittella_rsd.lef $(ECO140_VIEWS)/sittella_rsd.lef && echo "eco140-compare-lef: the 2.1 LEF equals the 2.0 LEF"
