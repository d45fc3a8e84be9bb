# RELEASE 2.0, 140 MHZ
# A layout of its own, all layers, of the release 1.1 function: the patched copy of the sources from
# eco/, the flow of release 1.0 with the settings of grade_140/config.mk, and folders under build/grade_140.
# Any target of the 1.0 flow and checks runs for this grade as grade-TARGET.

GRADE_BUILD   := build/grade_140
GRADE_CONFIG  := signoff/$(TOP)_140.toml
GRADE_PERIOD  := $(shell sed -n 's/^export CORE_PERIOD *= *//p' grade_140/config.mk)
GRADE_WORK    := $(abspath $(GRADE_BUILD)/flow/orfs)
GRADE_RESULTS := $(GRADE_WORK)/results/ihp-sg13g2/sittella_rsd/base
GRADE_VIEWS   := $(GRADE_BUILD)/views

GRADE_AS_BUILD = CORE_PERIOD=$(GRADE_PERIOD) RTL_FILES="$(ECO_RTL_FILES)" \
  FLOW_BUILD=$(GRADE_BUILD)/flow FLOW_WORK=$(GRADE_WORK) FLOW_CONFIG=$(abspath grade_140/config.mk) \
  FLOW_SETTINGS="flow/config.mk grade_140/config.mk" SYNTH_SETTINGS=grade_140/config.mk \
  PLACE_HOOKS="flow/scan_stitch.tcl grade_140/global_place.tcl grade_140/spares.tcl" \
  CTS_HOOKS="flow/post_cts.tcl flow/clock_latency.tcl grade_140/sram_clock.tcl" \
  FLOORPLAN_CHECK_ARGS="--outline 2151.36x1534.68" \
  FILL_BUILD=$(GRADE_BUILD)/fill VIEWS_DIR=$(GRADE_VIEWS) ABSTRACT_BUILD=$(GRADE_BUILD)/abstract \
  HANDOFF_BUILD=$(GRADE_BUILD)/handoff NETCHECK_DIR=$(GRADE_BUILD)/netcheck NETCHECK_NETLIST=$(GRADE_VIEWS)/sittella_rsd.v \
  SCAN_STITCH_LOG=$(GRADE_WORK)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  CONFIG=$(GRADE_CONFIG) SIGNOFF_DIR=build/signoff/$(TOP)_140 SIGNOFF_REPORT=build/signoff/$(TOP)_140/report.json EM_SIGNOFF_DIR=build/signoff/$(TOP)_140

.PHONY: grade-signoff-run grade-own-checks grade-ci-bench

# The flow's and the checks' own targets, with this grade's folders and settings.
grade-%: eco-src
	$(MAKE) --no-print-directory $* $(GRADE_AS_BUILD)

grade-signoff-run: grade-views
	signoff run $(GRADE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

grade-ci-bench: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(GRADE_BUILD)/signoff/ci-bench
