# RELEASE 4.0, COMPACT OUTLINE AT 140 MHZ
# A new layout, all layers, of the release 3.0 RTL on an outline of at most 80% of 3.0's. The 3.0 sources
# are copied to build/compact_140/src with the patches of compact_140/, and the 3.0 flow builds them with
# the settings of compact_140/config.mk, in folders under build/compact_140.

C140_BUILD   := build/compact_140
C140_SRC     := $(C140_BUILD)/src
C140_CONFIG  := signoff/$(TOP)_140_compact.toml
C140_PATCHES := $(wildcard compact_140/rtl.patch compact_140/tb.patch)

C140_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("compact_140/design.json"))["files"]))' 2>/dev/null)

.PHONY: compact-src compact-src-run compact-bench compact-ci-bench

compact-src: lp140-src
	$(call when-changed,$(C140_BUILD)/stamps/src,$(LP140_BUILD)/stamps/src $(C140_PATCHES),$(C140_SRC)/rtl/sittella_rsd.sv,compact-src-run)

compact-src-run:
	rm -rf $(C140_SRC) && mkdir -p $(C140_BUILD)
	cp -r $(LP140_SRC) $(C140_SRC)
	for patch in $(C140_PATCHES); do \
	  patch -d $(C140_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "compact_140: $$patch does not apply"; exit 1; }; \
	done

# TESTBENCH OF THE 4.0 RTL
# The 2.1 testbench and cases, unchanged.
compact-bench: compact-src
	signoff run $(C140_CONFIG) --only lock,design,bench -j $(JOBS) --out $(C140_BUILD)/signoff/bench

compact-ci-bench: compact-src
	signoff run $(C140_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(C140_BUILD)/signoff/ci-bench

# FLOW SETTINGS
# c140-as-build FOLDER, ARRANGEMENT: the 3.0 flow's settings with the 4.0 sources, outline and folders.
# The 4.0 fill takes Metal2 fill down to 1 um squares at 0.45 um, near the kit's 0.42 um fill spacing. With
# the earlier rules the smaller die, whose SRAMs cover more of it and whose channels are fuller, kept 32.2%
# of Metal2 against the kit's 35% global minimum (M2.j).
c140-as-build = $(LP140_AS_BUILD) RTL_FILES="$(C140_RTL_FILES)" FLOW_BUILD=$(1) FLOW_WORK=$(abspath $(1)/orfs) FLOW_GATED_PORTS=1 \
  FLOW_CONFIG=$(abspath compact_140/config.mk) COMPACT_ARRANGEMENT=$(2) \
  FLOW_SETTINGS="flow/config.mk grade_140/config.mk lp_140/config.mk compact_140/config.mk" \
  SYNTH_SETTINGS="grade_140/config.mk lp_140/config.mk compact_140/config.mk" \
  SCAN_STITCH_LOG=$(abspath $(1)/orfs)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  FILL_BUILD=$(C140_BUILD)/fill VIEWS_DIR=$(C140_BUILD)/views ABSTRACT_BUILD=$(C140_BUILD)/abstract \
  HANDOFF_BUILD=$(C140_BUILD)/handoff NETCHECK_DIR=$(C140_BUILD)/netcheck NETCHECK_NETLIST=$(C140_BUILD)/views/sittella_rsd.v \
  CONFIG=$(C140_CONFIG) FILL_CONFIG=signoff/$(TOP)_140_compact_filled.toml EARLY_OUT=$(C140_BUILD)/signoff/early \
  SIGNOFF_DIR=build/signoff/$(TOP)_140_compact SIGNOFF_REPORT=build/signoff/$(TOP)_140_compact/report.json \
  EM_SIGNOFF_DIR=build/signoff/$(TOP)_140_compact POWER_SOURCES=signoff/power_sources_140_compact.toml \
  FLOORPLAN_CHECK_ARGS="--outline-limits 2641300,1.0,1.6 --spine 475" ABSTRACT_CHECK_ARGS="--outline-limits 2641300,1.0,1.6" \
  FILL_RULES_FILE=compact_140/fill.json

C140_ARRANGEMENT := columns
C140_AS_BUILD     = $(call c140-as-build,$(C140_BUILD)/flow,$(C140_ARRANGEMENT))

# ARRANGEMENT TRIALS
# Each arrangement is built to global route with the same settings, in a folder of its own, and judged by
# its overflow, congestion picture, slack per group, crossing nets and clock insertion.
C140_ARRANGEMENTS := columns flow ratio wide
C140_LEFS = $(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)


compact-trials: $(addprefix compact-trial-,$(C140_ARRANGEMENTS))

compact-trial-%: compact-src
	$(MAKE) --no-print-directory grt grt-timing group-slack congestion-picture picture $(call c140-as-build,$(C140_BUILD)/trial_$*,$*)
	$(PYTHON) scripts/placement_regions.py $(C140_BUILD)/trial_$*/sittella_rsd.grt.def --lef $(C140_LEFS) --name $* \
	  > $(C140_BUILD)/trial_$*/reports/regions.txt
	cat $(C140_BUILD)/trial_$*/reports/regions.txt

# Any target of the 1.0 flow and checks runs for release 4.0 as compact-TARGET.
compact-%: compact-src
	$(MAKE) --no-print-directory $* $(C140_AS_BUILD)

# SIGN-OFF OF 4.0
.PHONY: compact-signoff-run compact-fill-density

compact-signoff-run: compact-views
	signoff run $(C140_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

compact-fill-density: compact-views
	signoff run signoff/$(TOP)_140_compact_filled.toml --only drc -j 4 --out $(C140_BUILD)/fill/signoff-drc

# OWN CHECKS ON 4.1
# The 4.1 sources are the 3.0 sources with the patches of compact_140/, which compact-src-check shows file by
# file. The score path and NMS unit tests and their mutant answers read none of the patched files but rsd_pkg.sv,
# whose queue depth they do not use, so they are those of 3.0. The same-word counts take the whole 4.1 RTL, and
# the layout checks run on the 4.1 layout with its folders.
C140_VIEWS  := $(C140_BUILD)/views
C140_CHECKS := compact-src-check eco140-model-test lp140-score-unit compact-sameword-counts lp140-nms-unit \
               lp140-nms-mutant-answer lp140-mutant-answers compact-clock-report compact-check-floorplan \
               compact-check-floorplan-fault compact-check-abstract compact-check-abstract-fault compact-abstract-trial compact-compare-lef \
               compact-compare-lef-fault compact-handoff-sta compact-handoff-models compact-flow-check \
               compact-power-sources compact-scan-sim compact-xcheck compact-placed-equivalence compact-em-check \
               compact-correlation compact-spare-report

.PHONY: compact-own-checks compact-src-check compact-sameword-counts compact-compare-lef compact-compare-lef-fault compact-check-floorplan-fault

compact-own-checks: compact-views
	status=0; \
	for target in $(C140_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

compact-src-check: compact-src
	@changed=$$(diff -r -q $(LP140_SRC) $(C140_SRC) | sed -n -e 's|^Files $(LP140_SRC)/\([^ ]*\) and .*|\1|p' \
	  -e 's|^Only in $(C140_SRC)/\(.*\): \(.*\)|\1/\2|p' | sort | tr '\n' ' '); \
	patched=$$(sed -n 's|^+++ b/\([^\t ]*\).*|\1|p' $(C140_PATCHES) | sort -u | tr '\n' ' '); \
	echo "compact-src-check: files that differ from 3.0: $$changed"; \
	if [ -n "$$changed" ] && [ "$$changed" = "$$patched" ]; then \
	  echo "compact-src-check: the 4.1 sources are the 3.0 sources with the patches of compact_140/"; \
	else \
	  echo "compact-src-check: the files that differ are not those that the patches name ($$patched)"; exit 1; \
	fi

compact-sameword-counts: compact-src
	$(MAKE) --no-print-directory sameword-counts RTL_FILES="$(C140_RTL_FILES)" SAMEWORD_CASE=$(C140_SRC)/tests/cases/sameword \
	  SAMEWORD_RUN=$(C140_BUILD)/sameword/counts

# The abstract keeps 2.0's pin names, edges and order on its own outline, which the comparison reports.
compact-compare-lef: compact-views grade-views
	$(PYTHON) scripts/compare_lef.py --new-outline --reference $(GRADE_VIEWS)/sittella_rsd.lef --candidate $(C140_VIEWS)/sittella_rsd.lef

# The comparison must fail on a copy of the 4.0 abstract with one pin moved by a track and two pins swapped.
compact-compare-lef-fault: compact-views grade-views
	mkdir -p $(C140_BUILD)/abstract/fault
	$(PYTHON) tests/faults/lef/move_pin.py --lef $(C140_VIEWS)/sittella_rsd.lef --out $(C140_BUILD)/abstract/fault/sittella_rsd.lef
	@if $(PYTHON) scripts/compare_lef.py --new-outline --reference $(GRADE_VIEWS)/sittella_rsd.lef \
	    --candidate $(C140_BUILD)/abstract/fault/sittella_rsd.lef; then \
	  echo "compact-compare-lef-fault: the comparison passed a damaged abstract"; exit 1; \
	else \
	  echo "compact-compare-lef-fault: the comparison failed on the damaged abstract, as it must"; \
	fi

# The floorplan check must fail the placed 3.0 design against the 4.0 outline limit and spine.
compact-check-floorplan-fault: lp140-place
	@mkdir -p $(C140_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --def $(LP140_BUILD)/flow/sittella_rsd.placed.def \
	    $(addprefix --config ,flow/config.mk grade_140/config.mk lp_140/config.mk) --outline-limits 2641300,1.0,1.6 --spine 475 \
	    --floorplan-log $(LP140_BUILD)/flow/orfs/logs/ihp-sg13g2/sittella_rsd/base/2_1_floorplan.log \
	    > $(C140_BUILD)/floorplan_fault.log 2>&1; then \
	  echo "compact-check-floorplan-fault: the check passed the 3.0 outline"; exit 1; \
	elif grep -q "^FAIL outline: .*over 2641300" $(C140_BUILD)/floorplan_fault.log; then \
	  grep "^FAIL" $(C140_BUILD)/floorplan_fault.log; \
	  echo "compact-check-floorplan-fault: the check failed the 3.0 outline, as it must"; \
	else \
	  tail -5 $(C140_BUILD)/floorplan_fault.log; echo "compact-check-floorplan-fault: the check stopped for another reason"; exit 1; \
	fi

# Spares of 4.1 against 3.0.
.PHONY: compact-spare-report

compact-spare-report:
	@test -f $(C140_BUILD)/flow/sittella_rsd.final.def -a -f $(LP140_BUILD)/flow/sittella_rsd.final.def || \
	  { echo "compact-spare-report: make lp140-views and compact-views first"; exit 1; }
	mkdir -p $(C140_BUILD)/reports
	$(PYTHON) scripts/spare_report.py $(C140_BUILD)/flow/sittella_rsd.final.def \
	  --reference $(LP140_BUILD)/flow/sittella_rsd.final.def --names 3.0 4.1 | tee $(C140_BUILD)/reports/spares.txt

# POWER AGAINST 3.0
# The tables of the 4.0 sign-off power run and of 3.0's, side by side. The RTL is the same, so every group keeps its name.
C140_POWER_SIGNOFF ?= build/signoff/$(TOP)_140_compact/power

.PHONY: compact-power-table compact-power-compare compact-idle-power compact-regions

compact-power-table: $(POWER_LOAD_SHARE)
	$(call power-table,$(C140_POWER_SIGNOFF),$(C140_BUILD)/views/sittella_rsd.v,$(C140_BUILD)/reports/power,release 4.0)

compact-power-compare:
	$(PYTHON) scripts/power_compare.py $(LP140_BUILD)/reports/power $(C140_BUILD)/reports/power --names 3.0 4.1 \
	  --out $(C140_BUILD)/reports/power/compare_3_0.rst

compact-idle-power:
	$(call idle-power,$(C140_BUILD),$(POWER_RUNS)/compact_140,$(C140_BUILD)/reports/power)

# Where the final 4.0 layout and 3.0's put their units, how dense their regions are and how long their crossing nets run.
compact-regions:
	mkdir -p $(C140_BUILD)/reports
	for layout in $(LP140_BUILD) $(C140_BUILD); do \
	  $(PYTHON) scripts/placement_regions.py $$layout/flow/sittella_rsd.final.def --lef $(C140_LEFS) --name $$layout || exit 1; \
	done | tee $(C140_BUILD)/reports/regions.txt
