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

# NETLIST PATCH
# The two syntheses are compared register by register, and the changed and new registers' cones are copied
# from the new netlist onto the nets of the routed 1.0 netlist.
ECO_PATCH_DIR      := $(ECO_BUILD)/patch
ECO_POINTS         := $(ECO_PATCH_DIR)/points.txt
ECO_PATCH          := $(ECO_PATCH_DIR)/patch.json
ECO_LAYOUT_NETLIST := $(ECO_RESULTS)/6_final.v

.PHONY: eco-patch eco-patch-run eco-layout eco-layout-run

eco-patch: eco-synth eco
	$(call when-changed,$(ECO_BUILD)/stamps/patch,$(ECO_NETLIST) $(FLOW_BUILD)/stamps/eco eco/netlist_patch.py \
	  tools/difference_points.py,$(ECO_PATCH),eco-patch-run)

eco-patch-run:
	mkdir -p $(ECO_PATCH_DIR)
	$(call eco-difference,$(SYNTH_NETLIST),$(ECO_NETLIST),$(ECO_BUILD)/difference,$(ECO_POINTS))
	$(PYTHON) eco/netlist_patch.py --new $(ECO_NETLIST) --layout $(ECO_LAYOUT_NETLIST) $(addprefix --liberty ,$(SYNTH_LIB_FILES)) \
	  --points $(ECO_POINTS) --scan-twin sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 --out $(ECO_PATCH)

# LAYOUT
# The ECO runs in a flow folder of its own, which starts from a copy of the final 1.0 database. Its results
# take the names of the 1.0 build's under build/eco, so the 1.0 fill, view and check rules serve it.
ECO_WORK      := $(abspath $(ECO_BUILD)/orfs)
ECO_LAYOUT    := $(ECO_WORK)/results/ihp-sg13g2/sittella_rsd/eco
ECO_FLOW      := $(ECO_BUILD)/flow
ECO_REPORTS   := $(ECO_FLOW)/reports/eco
ECO_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
                 WORK_HOME=$(ECO_WORK) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=eco
ECO_PATCHED_DEF := $(ECO_FLOW)/sittella_rsd.patched.def
ECO_FINAL_DEF   := $(ECO_FLOW)/sittella_rsd.final.def
ECO_FINAL_GDS   := $(ECO_FLOW)/sittella_rsd.gds
ECO_PARASITICS  := $(ECO_FLOW)/parasitics

# The 1.0 rules with the ECO's folders.
ECO_AS_BUILD = FLOW_WORK=$(ECO_WORK) FLOW_BUILD=$(ECO_FLOW) FILL_BUILD=$(ECO_BUILD)/fill VIEWS_DIR=$(ECO_BUILD)/views \
               ABSTRACT_BUILD=$(ECO_BUILD)/abstract HANDOFF_BUILD=$(ECO_BUILD)/handoff NETCHECK_DIR=$(ECO_BUILD)/netcheck \
               SIGNOFF_DIR=build/signoff/sittella_rsd_eco SIGNOFF_REPORT=build/signoff/sittella_rsd_eco/report.json

eco-layout: eco-patch
	$(call when-changed,$(ECO_BUILD)/stamps/layout,$(ECO_BUILD)/stamps/patch eco/layout.tcl eco/repair.tcl eco/figures.tcl $(ECO_HOOKS) flow/extract.tcl \
	  scripts/scale_spef.py flow/write_def.tcl,$(ECO_FINAL_GDS),eco-layout-run)

eco-layout-run:
	rm -rf $(ECO_WORK) $(ECO_FLOW) && mkdir -p $(ECO_LAYOUT) $(ECO_REPORTS) $(ECO_FLOW)/logs
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/5_eco_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT)/5_eco_start.sdc
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_PATCH=$(abspath $(ECO_PATCH_DIR))/patch.tcl ECO_SPEF_STEM=$(abspath $(PARASITICS_DIR))/final \
	  ECO_REPORT_DIR=$(abspath $(ECO_REPORTS)) ECO_RESULTS_DIR=$(ECO_LAYOUT) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  > $(ECO_FLOW)/logs/eco_layout.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/eco_layout.log; exit 1; }
	@grep "^ECO" $(ECO_FLOW)/logs/eco_layout.log
	ODB_FILE=$(ECO_LAYOUT)/5_eco_patched.odb DEF_FILE=$(abspath $(ECO_PATCHED_DEF)) $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(ECO_FLOW)/logs/write_patched_def.log 2>&1
	$(call extract-corners,$(ECO_PATCHED_DEF),$(ECO_PARASITICS)/patched,$(ECO_FLOW)/logs/extract_patched.log)
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_SPEF_STEM=$(abspath $(ECO_PARASITICS))/patched ECO_RESULTS_DIR=$(ECO_LAYOUT) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/repair.tcl) RUN_LOG_NAME_STEM=eco_repair \
	  > $(ECO_FLOW)/logs/eco_repair.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/eco_repair.log; exit 1; }
	@grep "^ECO" $(ECO_FLOW)/logs/eco_repair.log
	cp $(ECO_LAYOUT)/5_eco_start.sdc $(ECO_LAYOUT)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	ODB_FILE=$(ECO_LAYOUT)/6_final.odb DEF_FILE=$(abspath $(ECO_FINAL_DEF)) $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(ECO_FLOW)/logs/write_final_def.log 2>&1
	cp $(ECO_LAYOUT)/6_final.gds $(ECO_FINAL_GDS)
	$(call extract-corners,$(ECO_FINAL_DEF),$(ECO_PARASITICS)/final,$(ECO_FLOW)/logs/extract_final.log)

# FILL AND HAND-OFF VIEWS
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco-views eco-views-run

eco-views: eco-layout
	$(call when-changed,$(ECO_BUILD)/stamps/views,$(ECO_BUILD)/stamps/layout flow/fill.tcl flow/fill.json scripts/fill/add_fill.py \
	  scripts/fill/check_fill.py scripts/fill/density.py flow/views.tcl flow/abstract.tcl scripts/lef_abstract.py \
	  flow/final_timing.tcl flow/handoff_sdc.tcl scripts/handoff_check.py constraints/func.sdc constraints/shift.sdc,\
	  $(ECO_VIEWS)/sittella_rsd_fast.lib,eco-views-run)

eco-views-run:
	mkdir -p $(ECO_BUILD)/fill/logs
	$(MAKE) --no-print-directory fill-run $(ECO_AS_BUILD)
	$(MAKE) --no-print-directory views-run $(ECO_AS_BUILD)

# EQUIVALENCE OF THE ECO LAYOUT
# The ECO layout's netlist, without the scan outputs, is proved equal to the patched RTL. Against the 1.0 RTL
# the checker must find the difference.
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence

.PHONY: eco-equivalence eco-equivalence-fault eco-equivalence-netlist

eco-equivalence-netlist: eco-layout
	rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)/in $(ECO_EQUIVALENCE)/fault/in
	NETLIST_DB=$(ECO_LAYOUT)/6_final.odb NETLIST_FILE=$(abspath $(ECO_EQUIVALENCE))/in/netlist.v $(ECO_ORFS) run \
	  RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=equivalence_netlist \
	  > $(ECO_FLOW)/logs/equivalence_netlist.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/equivalence_netlist.log; exit 1; }
	cp $(ECO_EQUIVALENCE)/in/netlist.v $(ECO_EQUIVALENCE)/fault/in/netlist.v

eco-equivalence: eco-equivalence-netlist
	$(call equivalence-reference,sittella_rsd,$(ECO_RTL_FILES),scan_out,$(ECO_EQUIVALENCE)/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(ECO_EQUIVALENCE))

eco-equivalence-fault: eco-equivalence-netlist
	$(call equivalence-reference,sittella_rsd,$(RTL_FILES),scan_out,$(ECO_EQUIVALENCE)/fault/in/ref.v)
	$(call check-difference,sittella_rsd,$(ECO_EQUIVALENCE)/fault)
	@echo "eco-equivalence-fault: the checker told the ECO layout from the 1.0 RTL, as it must"

# OWN CHECKS ON THE ECO
# The 1.0 checks run with the ECO's folders, netlist and RTL. Those that time or draw only the 1.0 stages
# (floorplan, placement and flow checks) have nothing new to judge and are not repeated.
ECO_STITCH_LOG := $(ECO_REPORTS)/chain_lengths.log
ECO_CHECKS     := eco-model-test eco-score-unit eco-sameword-counts eco-clock-report eco-check-abstract \
                  eco-abstract-trial eco-handoff-sta eco-handoff-models eco-power-sources eco-scan-sim \
                  eco-scan-sim-gate-fault eco-xcheck eco-equivalence eco-equivalence-fault eco-correlation \
                  eco-em-check

.PHONY: eco-own-checks $(ECO_CHECKS) eco-chain-lengths

eco-own-checks: eco-views
	status=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m model.test_model

eco-score-unit: eco-src
	$(MAKE) --no-print-directory score-unit SCORE_UNIT_DIR=$(ECO_BUILD)/tb/score_unit \
	  SCORE_UNIT_FILES="$(addprefix $(ECO_SRC)/,rtl/rsd_pkg.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv)" \
	  SCORE_UNIT_CASES=$(ECO_SRC)/tests/unit/score_cases.hex

eco-sameword-counts: eco-src
	$(MAKE) --no-print-directory sameword-counts RTL_FILES="$(ECO_RTL_FILES)" SAMEWORD_CASE=$(ECO_SRC)/tests/cases/sameword \
	  SAMEWORD_RUN=$(ECO_BUILD)/sameword/counts

eco-clock-report: eco-layout
	@mkdir -p $(ECO_REPORTS)
	CLOCK_DB=6_final.odb CLOCK_SDC=6_1_fill.sdc CLOCK_SPEF_STEM=$(abspath $(ECO_PARASITICS))/final \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report > $(ECO_REPORTS)/clock_report.txt 2>&1; status=$$?; \
	  sed -n '/^CLOCKS/,$$p' $(ECO_REPORTS)/clock_report.txt; exit $$status

eco-check-abstract: eco-views
	$(ABSTRACT_CHECK) $(ECO_VIEWS)/sittella_rsd.lef

eco-abstract-trial: eco-views
	$(call abstract-trial,$(ECO_VIEWS)/sittella_rsd.lef,$(ECO_BUILD)/abstract/trial)

eco-handoff-sta: eco-views
	$(MAKE) --no-print-directory handoff-sta $(ECO_AS_BUILD)

eco-handoff-models: eco-views
	$(MAKE) --no-print-directory handoff-models $(ECO_AS_BUILD)

eco-power-sources: eco-views
	$(PYTHON) scripts/power_sources.py --def $(ECO_FINAL_DEF) --out $(ECO_REPORTS)/power_sources.toml
	diff -q signoff/power_sources.toml $(ECO_REPORTS)/power_sources.toml

eco-chain-lengths: eco-views
	$(PYTHON) eco/chain_lengths.py --stitch-log $(SCAN_STITCH_LOG) --netlist $(VIEWS_DIR)/sittella_rsd.v \
	  --insertions $(ECO_REPORTS)/scan_insertions.txt --out $(ECO_STITCH_LOG)

eco-scan-sim: eco-chain-lengths
	$(MAKE) --no-print-directory scan-sim NETCHECK_DIR=$(ECO_BUILD)/netcheck NETCHECK_NETLIST=$(ECO_VIEWS)/sittella_rsd.v \
	  SCAN_STITCH_LOG=$(ECO_STITCH_LOG)

# The same on a copy of the ECO netlist with one candidate list entry's clock gate test enable tied low.
eco-scan-sim-gate-fault: eco-chain-lengths
	$(MAKE) --no-print-directory scan-sim-gate-fault NETCHECK_DIR=$(ECO_BUILD)/netcheck \
	  NETCHECK_NETLIST=$(ECO_VIEWS)/sittella_rsd.v SCAN_STITCH_LOG=$(ECO_STITCH_LOG)

# The flow's final slack of the ECO layout against its last sign-off run, within 10 ps.
eco-correlation: eco-views
	$(MAKE) --no-print-directory correlation $(ECO_AS_BUILD)

# Current density of the ECO layout's grid, from the ECO configuration's last sign-off run.
eco-em-check:
	$(MAKE) --no-print-directory em-check EM_SIGNOFF_DIR=build/signoff/$(TOP)_eco EM_DEF=$(ECO_FINAL_DEF) \
	  EM_REPORT=$(ECO_REPORTS)/em_check.txt

eco-xcheck: eco-views
	$(MAKE) --no-print-directory xcheck NETCHECK_DIR=$(ECO_BUILD)/netcheck NETCHECK_NETLIST=$(ECO_VIEWS)/sittella_rsd.v

# SIGN-OFF OF THE ECO
.PHONY: eco-signoff-run

eco-signoff-run: eco-views
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

# CI runs the ECO's testbench with coverage and mutants.
.PHONY: eco-ci-bench

eco-ci-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(ECO_BUILD)/signoff/ci-bench

# PICTURE OF THE ECO AREA
ECO_PICTURE := $(ECO_FLOW)/sittella_rsd_eco_area.png

.PHONY: eco-picture

eco-picture: eco-layout
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(ECO_FINAL_DEF)) IMAGE_FILE=$(abspath $(ECO_PICTURE)) \
	  POINTS_FILE=$(abspath $(ECO_POINTS)) LEF_FILES="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" \
	  openroad -exit eco/picture.tcl > $(ECO_FLOW)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_picture.log; exit 1; }
	@grep "^PICTURE" $(ECO_FLOW)/logs/eco_picture.log
	convert $(ECO_PICTURE) -resize 900x -colors 128 PNG8:$(ECO_PICTURE)

# WIRING THAT THE ECO CHANGED
eco-wire-change: eco-layout
	$(PYTHON) eco/wire_change.py --before $(FINAL_DEF) --after $(ECO_FINAL_DEF)

# DENSITY
# Sign-off's DRC with the kit's density rules on the ECO's filled GDS, as make fill-density for 1.0.
.PHONY: eco-fill-density

eco-fill-density: eco-views
	signoff run signoff/$(TOP)_eco_filled.toml --only drc -j 4 --out $(ECO_BUILD)/fill/signoff-drc
