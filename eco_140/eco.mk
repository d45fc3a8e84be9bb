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

# Hold repair on spare buffers brings every endpoint of the change to 2.0's worst signed-off fast hold,
# which keeps the 10 ps allowed between the flow and sign-off above the build's target of 0.05 ns.
ECO140_HOLD_TARGET := 0.080

eco140-layout: eco140-patch
	$(call when-changed,$(ECO140_BUILD)/stamps/layout,$(ECO140_BUILD)/stamps/patch eco_140/layout.tcl eco_140/repair.tcl eco/figures.tcl \
	  $(ECO_HOOKS) flow/extract.tcl flow/write_def.tcl,$(ECO140_FINAL_GDS),eco140-layout-run)

eco140-layout-run:
	rm -rf $(ECO140_WORK) $(ECO140_FLOW) && mkdir -p $(ECO140_RESULTS) $(ECO140_REPORTS) $(ECO140_FLOW)/logs
	cp $(GRADE_FINAL_ODB) $(ECO140_RESULTS)/5_eco_start.odb
	cp $(GRADE_WORK)/results/ihp-sg13g2/sittella_rsd/eco/6_1_fill.sdc $(ECO140_RESULTS)/5_eco_start.sdc
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_FIGURES=$(abspath eco/figures.tcl) ECO_PATCH=$(abspath $(ECO140_PATCH_DIR))/patch.tcl \
	  ECO_SPEF_STEM=$(abspath $(GRADE_BUILD))/flow/parasitics/final ECO_REPORT_DIR=$(abspath $(ECO140_REPORTS)) \
	  ECO_RESULTS_DIR=$(ECO140_RESULTS) ECO_STAGE=routed ECO_OUT_DB=5_eco_patched.odb \
	  $(ECO140_ORFS) run RUN_SCRIPT=$(abspath eco_140/layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  > $(ECO140_FLOW)/logs/eco_layout.log 2>&1 || { tail -30 $(ECO140_FLOW)/logs/eco_layout.log; exit 1; }
	@grep "^ECO" $(ECO140_FLOW)/logs/eco_layout.log
	ODB_FILE=$(ECO140_RESULTS)/5_eco_patched.odb DEF_FILE=$(abspath $(ECO140_FLOW))/sittella_rsd.patched.def $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(ECO140_FLOW)/logs/write_patched_def.log 2>&1
	$(call extract-corners,$(ECO140_FLOW)/sittella_rsd.patched.def,$(ECO140_FLOW)/parasitics/patched,$(ECO140_FLOW)/logs/extract_patched.log)
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_FIGURES=$(abspath eco/figures.tcl) ECO_SPEF_STEM=$(abspath $(ECO140_FLOW))/parasitics/patched \
	  ECO_REPORT_DIR=$(abspath $(ECO140_REPORTS)) ECO_RESULTS_DIR=$(ECO140_RESULTS) ECO_HOLD_TARGET=$(ECO140_HOLD_TARGET) \
	  $(ECO140_ORFS) run RUN_SCRIPT=$(abspath eco_140/repair.tcl) RUN_LOG_NAME_STEM=eco_repair \
	  > $(ECO140_FLOW)/logs/eco_repair.log 2>&1 || { tail -30 $(ECO140_FLOW)/logs/eco_repair.log; exit 1; }
	@grep "^ECO" $(ECO140_FLOW)/logs/eco_repair.log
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
# An 8-bit scratch register on top of the 2.1 RTL needs eight cfg_clk flops more, and 2.0 has six spare flops
# on that clock, three of them free after 2.1. The patch script must refuse it and make no patch. It runs on
# the placed 2.0 netlist, whose spares are those of the routed one, so CI can run it.
ECO140_FAULT       := $(ECO140_BUILD)/fault
ECO140_FAULT_FILES  = $(subst $(ECO140_SRC)/,$(ECO140_FAULT)/src/,$(ECO140_RTL_FILES))

.PHONY: eco140-spare-fault

eco140-spare-fault: eco140-src eco140-placed-netlist
	rm -rf $(ECO140_FAULT) && mkdir -p $(ECO140_FAULT)/src
	cp -r $(ECO140_SRC)/rtl $(ECO140_FAULT)/src/
	patch -d $(ECO140_FAULT)/src -p1 -s < tests/faults/spares/scratch_register.patch
	CORE_PERIOD=$(ECO140_PERIOD) FLOW_SCAN_FREE=1 $(MAKE) --no-print-directory eco140-fault-synth
	$(call spare-patch,$(ECO140_FAULT)/synth.v,$(ECO140_PLACED)/start.v,$(ECO140_FAULT)/patch,$(GRADE_BUILD)/flow/sittella_rsd.placed.def)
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

# THE CHANGE ON THE PLACED 2.0 LAYOUT
# CI makes the same change on the placed 2.0 database, whose spares are in place from global placement, and
# proves the patched netlist equal to the 2.1 RTL. Nothing is routed.
ECO140_PLACED      := $(ECO140_BUILD)/placed
ECO140_PLACED_WORK := $(abspath $(ECO140_PLACED)/orfs)
ECO140_PLACED_DIR  := $(ECO140_PLACED_WORK)/results/ihp-sg13g2/sittella_rsd/placed
ECO140_PLACED_ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath grade_140/config.mk) \
                      WORK_HOME=$(ECO140_PLACED_WORK) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=placed

.PHONY: eco140-placed-netlist eco140-placed-equivalence

eco140-placed-netlist: grade-place
	rm -rf $(ECO140_PLACED) && mkdir -p $(ECO140_PLACED_DIR) $(ECO140_PLACED)/logs $(ECO140_PLACED)/reports \
	  $(ECO140_PLACED)/equivalence/in
	cp $(GRADE_RESULTS)/3_place.odb $(ECO140_PLACED_DIR)/5_eco_start.odb
	cp $(GRADE_RESULTS)/3_place.sdc $(ECO140_PLACED_DIR)/5_eco_start.sdc
	NETLIST_DB=$(ECO140_PLACED_DIR)/5_eco_start.odb NETLIST_FILE=$(abspath $(ECO140_PLACED))/start.v $(ECO140_PLACED_ORFS) run \
	  RUN_SCRIPT=$(abspath eco_140/write_netlist.tcl) RUN_LOG_NAME_STEM=start_netlist > $(ECO140_PLACED)/logs/start_netlist.log 2>&1 \
	  || { tail -20 $(ECO140_PLACED)/logs/start_netlist.log; exit 1; }

eco140-placed-equivalence: eco140-synth eco140-placed-netlist
	$(call spare-patch,$(ECO140_NETLIST),$(ECO140_PLACED)/start.v,$(ECO140_PLACED)/patch,$(GRADE_BUILD)/flow/sittella_rsd.placed.def)
	@exit $$(cat $(ECO140_PLACED)/patch/exit_status)
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_PATCH=$(abspath $(ECO140_PLACED))/patch/patch.tcl ECO_REPORT_DIR=$(abspath $(ECO140_PLACED))/reports \
	  ECO_RESULTS_DIR=$(ECO140_PLACED_DIR) ECO_STAGE=placed ECO_OUT_DB=5_eco_patched.odb \
	  $(ECO140_PLACED_ORFS) run RUN_SCRIPT=$(abspath eco_140/layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  > $(ECO140_PLACED)/logs/eco_layout.log 2>&1 || { tail -30 $(ECO140_PLACED)/logs/eco_layout.log; exit 1; }
	@grep "^ECO" $(ECO140_PLACED)/logs/eco_layout.log | tail -3
	NETLIST_DB=$(ECO140_PLACED_DIR)/5_eco_patched.odb NETLIST_FILE=$(abspath $(ECO140_PLACED))/equivalence/in/netlist.v \
	  $(ECO140_PLACED_ORFS) run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=equivalence_netlist \
	  > $(ECO140_PLACED)/logs/equivalence_netlist.log 2>&1 || { tail -20 $(ECO140_PLACED)/logs/equivalence_netlist.log; exit 1; }
	$(call equivalence-reference,sittella_rsd,$(ECO140_RTL_FILES),scan_out,$(ECO140_PLACED)/equivalence/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(ECO140_PLACED)/equivalence)

# OWN CHECKS ON 2.1
# The RTL unit tests run on the 2.1 sources and the layout checks on the 2.1 layout with its folders. The
# floorplan, placement and flow checks have nothing new to judge on a metal-only change and are not repeated.
ECO140_CHECKS := eco140-model-test eco140-score-unit eco140-sameword-counts eco140-clock-report eco140-compare-lef \
                 eco140-compare-masks eco140-compare-masks-fault eco140-check-abstract eco140-abstract-trial \
                 eco140-handoff-sta eco140-handoff-models eco140-power-sources eco140-scan-sim eco140-xcheck \
                 eco140-equivalence eco140-equivalence-fault eco140-spare-fault eco140-correlation eco140-em-check

.PHONY: eco140-own-checks $(ECO140_CHECKS) eco140-signoff-run eco140-fill-density eco140-picture

eco140-own-checks: eco140-views
	status=0; \
	for target in $(ECO140_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

eco140-model-test: eco140-src
	cd $(ECO140_SRC) && $(PYTHON) -m model.test_model

eco140-score-unit: eco140-src
	$(MAKE) --no-print-directory score-unit SCORE_UNIT_DIR=$(ECO140_BUILD)/tb/score_unit \
	  SCORE_UNIT_FILES="$(addprefix $(ECO140_SRC)/,rtl/rsd_pkg.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv)" \
	  SCORE_UNIT_CASES=$(ECO140_SRC)/tests/unit/score_cases.hex

eco140-sameword-counts: eco140-src
	$(MAKE) --no-print-directory sameword-counts RTL_FILES="$(ECO140_RTL_FILES)" SAMEWORD_CASE=$(ECO140_SRC)/tests/cases/sameword \
	  SAMEWORD_RUN=$(ECO140_BUILD)/sameword/counts

# The abstract's facts are those that the 2.1 views wrote beside it.
eco140-check-abstract: ABSTRACT_BUILD = $(ECO140_BUILD)/abstract
eco140-check-abstract: ABSTRACT_LEF = $(ECO140_VIEWS)/sittella_rsd.lef
eco140-check-abstract: eco140-views
	$(ABSTRACT_CHECK) $(ECO140_VIEWS)/sittella_rsd.lef

eco140-abstract-trial: eco140-views
	$(call abstract-trial,$(ECO140_VIEWS)/sittella_rsd.lef,$(ECO140_BUILD)/abstract/trial)

eco140-handoff-sta: eco140-views
	$(MAKE) --no-print-directory handoff-sta $(ECO140_AS_BUILD)

eco140-handoff-models: eco140-views
	$(MAKE) --no-print-directory handoff-models $(ECO140_AS_BUILD)

eco140-power-sources: eco140-views
	$(PYTHON) scripts/power_sources.py --def $(ECO140_FINAL_DEF) --out $(ECO140_REPORTS)/power_sources.toml
	diff -q signoff/power_sources.toml $(ECO140_REPORTS)/power_sources.toml

# The chains are those of 2.0: the spare flops that the change took keep their scan links.
eco140-scan-sim: eco140-views
	$(MAKE) --no-print-directory scan-sim NETCHECK_DIR=$(ECO140_BUILD)/netcheck NETCHECK_NETLIST=$(ECO140_VIEWS)/sittella_rsd.v \
	  SCAN_STITCH_LOG=$(GRADE_WORK)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log

eco140-xcheck: eco140-views
	$(MAKE) --no-print-directory xcheck NETCHECK_DIR=$(ECO140_BUILD)/netcheck NETCHECK_NETLIST=$(ECO140_VIEWS)/sittella_rsd.v

# The flow's final slack of the 2.1 layout against its last sign-off run.
eco140-correlation: eco140-views
	$(MAKE) --no-print-directory correlation $(ECO140_AS_BUILD)

eco140-em-check:
	$(MAKE) --no-print-directory em-check EM_SIGNOFF_DIR=build/signoff/$(TOP)_140_eco EM_DEF=$(ECO140_FINAL_DEF) \
	  EM_REPORT=$(ECO140_REPORTS)/em_check.txt

# SIGN-OFF OF 2.1
eco140-signoff-run: eco140-views
	signoff run $(ECO140_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

# Sign-off's DRC with the kit's density rules on the filled 2.1 GDS, as for the earlier releases.
eco140-fill-density: eco140-views
	signoff run signoff/$(TOP)_140_eco_filled.toml --only drc -j 4 --out $(ECO140_BUILD)/fill/signoff-drc

# PICTURE OF THE CHANGE
# The spares that the change took, the registers that it rewired and the nets of both.
ECO140_PICTURE := $(ECO140_FLOW)/sittella_rsd_eco_area.png

eco140-picture: eco140-layout
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(ECO140_FINAL_DEF)) IMAGE_FILE=$(abspath $(ECO140_PICTURE)) \
	  SPARES_FILE=$(abspath $(ECO140_REPORTS))/spares_used.txt REWIRED_FILE=$(abspath $(ECO140_REPORTS))/rewired.txt \
	  HOLD_FILE=$(abspath $(ECO140_REPORTS))/hold_repair.txt LEF_FILES="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" \
	  openroad -exit eco_140/picture.tcl > $(ECO140_FLOW)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO140_FLOW)/logs/eco_picture.log; exit 1; }
	@grep "^PICTURE" $(ECO140_FLOW)/logs/eco_picture.log
	convert $(ECO140_PICTURE) -resize 900x -colors 128 PNG8:$(ECO140_PICTURE)
