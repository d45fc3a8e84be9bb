# RELEASE 4.0, COMPACT OUTLINE AT 140 MHZ
# A new layout, all layers, of the release 3.0 RTL on an outline of at most 80% of 3.0's. The 3.0 sources
# are copied to build/compact_140/src with the patches of compact_140/, and the 3.0 flow builds them with
# the settings of compact_140/config.mk, in folders under build/compact_140.

C140_BUILD   := build/compact_140
C140_SRC     := $(C140_BUILD)/src
C140_CONFIG  := signoff/$(TOP)_140_compact.toml
C140_PATCHES := $(wildcard compact_140/rtl.patch)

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
c140-as-build = $(LP140_AS_BUILD) RTL_FILES="$(C140_RTL_FILES)" FLOW_BUILD=$(1) FLOW_WORK=$(abspath $(1)/orfs) \
  FLOW_CONFIG=$(abspath compact_140/config.mk) COMPACT_ARRANGEMENT=$(2) \
  FLOW_SETTINGS="flow/config.mk grade_140/config.mk lp_140/config.mk compact_140/config.mk" \
  SYNTH_SETTINGS="grade_140/config.mk lp_140/config.mk compact_140/config.mk" \
  SCAN_STITCH_LOG=$(abspath $(1)/orfs)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  FILL_BUILD=$(C140_BUILD)/fill VIEWS_DIR=$(C140_BUILD)/views ABSTRACT_BUILD=$(C140_BUILD)/abstract \
  HANDOFF_BUILD=$(C140_BUILD)/handoff NETCHECK_DIR=$(C140_BUILD)/netcheck NETCHECK_NETLIST=$(C140_BUILD)/views/sittella_rsd.v \
  CONFIG=$(C140_CONFIG) FILL_CONFIG=signoff/$(TOP)_140_compact_filled.toml EARLY_OUT=$(C140_BUILD)/signoff/early \
  SIGNOFF_DIR=build/signoff/$(TOP)_140_compact SIGNOFF_REPORT=build/signoff/$(TOP)_140_compact/report.json \
  EM_SIGNOFF_DIR=build/signoff/$(TOP)_140_compact POWER_SOURCES=signoff/power_sources_140_compact.toml \
  FLOORPLAN_CHECK_ARGS="--outline-limits 2641300,1.0,1.6 --spine 475"

C140_ARRANGEMENT := columns
C140_AS_BUILD     = $(call c140-as-build,$(C140_BUILD)/flow,$(C140_ARRANGEMENT))

# ARRANGEMENT TRIALS
# Each arrangement is built to global route with the same settings, in a folder of its own, and judged by
# its overflow, congestion picture, slack per group, crossing nets and clock insertion.
C140_ARRANGEMENTS := columns flow wide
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
