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
  CTS_HOOKS="flow/post_cts.tcl flow/clock_latency.tcl grade_140/pre_cts.tcl grade_140/clock_root.tcl grade_140/sram_clock.tcl" \
  FLOORPLAN_CHECK_ARGS="--outline 2151.36x1534.68" \
  FILL_BUILD=$(GRADE_BUILD)/fill VIEWS_DIR=$(GRADE_VIEWS) ABSTRACT_BUILD=$(GRADE_BUILD)/abstract \
  HANDOFF_BUILD=$(GRADE_BUILD)/handoff NETCHECK_DIR=$(GRADE_BUILD)/netcheck NETCHECK_NETLIST=$(GRADE_VIEWS)/sittella_rsd.v \
  SCAN_STITCH_LOG=$(GRADE_WORK)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  CONFIG=$(GRADE_CONFIG) FILL_CONFIG=signoff/$(TOP)_140_filled.toml EARLY_OUT=$(GRADE_BUILD)/signoff/early SIGNOFF_DIR=build/signoff/$(TOP)_140 SIGNOFF_REPORT=build/signoff/$(TOP)_140/report.json EM_SIGNOFF_DIR=build/signoff/$(TOP)_140

.PHONY: grade-signoff-run grade-own-checks grade-ci-bench

# The flow's and the checks' own targets, with this grade's folders and settings.
grade-%: eco-src
	$(MAKE) --no-print-directory $* $(GRADE_AS_BUILD)

grade-signoff-run: grade-views
	signoff run $(GRADE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

grade-ci-bench: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(GRADE_BUILD)/signoff/ci-bench

# OWN CHECKS
# The RTL unit tests are release 1.1's, whose sources this grade shares. The rest run on this grade's layout.
GRADE_CHECKS := eco-model-test eco-score-unit eco-sameword-counts grade-clock-report grade-clock-report-fault grade-check-floorplan \
                grade-check-abstract grade-abstract-trial grade-compare-lef grade-compare-lef-fault grade-handoff-sta grade-handoff-models \
                grade-flow-check grade-power-sources grade-scan-sim grade-xcheck grade-placed-equivalence \
                grade-em-check grade-correlation

grade-own-checks: grade-views
	status=0; \
	for target in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# The abstract must be release 1.0's: outline, keep-out, pin names, edges, order and places.
grade-compare-lef: grade-views views
	$(PYTHON) scripts/compare_lef.py --reference $(VIEWS_DIR)/sittella_rsd.lef --candidate $(GRADE_VIEWS)/sittella_rsd.lef

# The comparison must fail on a copy of the 2.0 abstract with one pin moved by a track and two pins swapped.
grade-compare-lef-fault: grade-views
	mkdir -p $(GRADE_BUILD)/abstract/fault
	$(PYTHON) tests/faults/lef/move_pin.py --lef $(GRADE_VIEWS)/sittella_rsd.lef --out $(GRADE_BUILD)/abstract/fault/sittella_rsd.lef
	@if $(PYTHON) scripts/compare_lef.py --reference $(VIEWS_DIR)/sittella_rsd.lef --candidate $(GRADE_BUILD)/abstract/fault/sittella_rsd.lef; then \
	  echo "grade-compare-lef-fault: the comparison passed a damaged abstract"; exit 1; \
	else \
	  echo "grade-compare-lef-fault: the comparison failed on the damaged abstract, as it must"; \
	fi

# The clock report must fail the routed 1.0 tree, whose SRAMs are clocked with their registers, against
# this grade's schedule.
GRADE_ADVANCE := $(shell sed -n 's/^export SRAM_CLOCK_ADVANCE *= *//p' grade_140/config.mk)

grade-clock-report-fault: eco
	@if $(MAKE) --no-print-directory clock-report SRAM_CLOCK_ADVANCE=$(GRADE_ADVANCE) \
	    CLOCK_REPORT=$(GRADE_BUILD)/flow/reports/clock_report_fault.txt > /dev/null; then \
	  echo "grade-clock-report-fault: the report passed an unscheduled tree"; exit 1; \
	elif grep -q "^FAIL .* A_CLK leads its capture registers" $(GRADE_BUILD)/flow/reports/clock_report_fault.txt; then \
	  grep "^FAIL" $(GRADE_BUILD)/flow/reports/clock_report_fault.txt | head -3; \
	  echo "grade-clock-report-fault: the report failed the 1.0 tree against the schedule, as it must"; \
	else \
	  tail -5 $(GRADE_BUILD)/flow/reports/clock_report_fault.txt; \
	  echo "grade-clock-report-fault: the report stopped without judging the schedule"; exit 1; \
	fi
