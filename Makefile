TOP    := sittella_rsd
CONFIG := signoff/$(TOP).toml
BUILD  := build
JOBS   ?= 8

.PHONY: all ci ci-bench bench mutants early signoff signoff-run own-checks power-sources clean

all: views

# TOOLS, MODEL, UNIT TESTS, LAYOUT FLOW AND NETLIST CHECKS
-include tools/tools.mk
-include model/model.mk
-include tests/unit/unit.mk
-include flow/flow.mk
-include scripts/netlist_checks.mk
-include flow/abstract.mk
-include scripts/handoff_checks.mk
-include flow/fill.mk
-include scripts/em_check.mk
-include eco/eco.mk
-include grade_140/grade.mk
-include eco_140/eco.mk
-include eco_140/clock.mk
-include lp_140/lp.mk
-include lp_140/power.mk
-include lp_140/activity.mk
-include lp_140/equivalence.mk
-include compact_140/compact.mk
-include wide/wide.mk
-include wide/model.mk
-include wide/bench.mk
-include wide/flow.mk

# TESTBENCH
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

# CI runs the testbench with coverage and mutants.
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci-bench

mutants: ci-bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
EARLY_OUT ?= $(BUILD)/signoff/early

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out $(EARLY_OUT)

# IR FEED POINTS
# The committed feed points must match the straps of the current layout.
POWER_SOURCES ?= signoff/power_sources.toml

power-sources: views
	mkdir -p $(FLOW_BUILD)/reports
	python3 scripts/power_sources.py --def $(FINAL_DEF) --out $(FLOW_BUILD)/reports/power_sources.toml
	diff -q $(POWER_SOURCES) $(FLOW_BUILD)/reports/power_sources.toml

# FULL SIGN-OFF
# The layout is rebuilt to the hand-off views (through the ECO stage), then the sign-off command and the
# project's own checks run. Every step runs even when an earlier one fails, and the target fails if any did.
own-checks: views
	status=0; \
	for target in model-test check-cases score-unit sameword-counts clock-report check-floorplan check-abstract abstract-trial handoff-sta handoff-models flow-check power-sources scan-sim xcheck em-check; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# SIGNOFF_FLAGS takes --record or --release for the runs that are kept.
SIGNOFF_FLAGS ?=

signoff-run: views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

# Every release in one call, each with its own configuration: 1.0 and the 1.1 ECO on it, the 140 MHz 2.0 and
# the metal-only 2.1 on it, the low-power 3.0, the compact 4.0 and the 512-pixel derivative 5.0. The five lanes
# build and sign off side by side, each flow at its pinned thread count and each sign-off run on LANE_JOBS
# cores (the two lanes of two releases) or LANE_JOBS_SHORT (the three of one). The derivative's flow starts once
# the 3.0 views are built, so that at most four flows run at once, and its sign-off run starts once 3.0's has
# ended, since five sign-off runs side by side need more than the machine's 47 GB. The own checks share
# unit-test folders across lanes, so they take turns under a lock, and the checks that read another lane's
# views wait for them.
LANE_LOGS := $(BUILD)/lanes
LANE_JOBS ?= 3
LANE_JOBS_SHORT ?= 3

signoff-lane-1:
	status=0; \
	$(MAKE) --no-print-directory views eco-views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory own-checks || status=1; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

signoff-lane-2:
	status=0; \
	$(MAKE) --no-print-directory grade-views eco140-views || status=1; \
	touch $(LANE_LOGS)/views_2_0.done; \
	$(MAKE) --no-print-directory grade-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco140-signoff-run || status=1; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory grade-own-checks || status=1; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory eco140-own-checks || status=1; \
	exit $$status

signoff-lane-3:
	status=0; \
	$(MAKE) --no-print-directory lp140-views || status=1; \
	touch $(LANE_LOGS)/views_3_0.done; \
	$(MAKE) --no-print-directory lp140-signoff-run || status=1; \
	touch $(LANE_LOGS)/signoff_3_0.done; \
	while [ ! -f $(LANE_LOGS)/views_2_0.done ]; do sleep 10; done; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory lp140-own-checks || status=1; \
	exit $$status

signoff-lane-4:
	status=0; \
	$(MAKE) --no-print-directory compact-views || status=1; \
	$(MAKE) --no-print-directory compact-signoff-run || status=1; \
	while [ ! -f $(LANE_LOGS)/views_2_0.done -o ! -f $(LANE_LOGS)/views_3_0.done ]; do sleep 10; done; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

signoff-lane-5:
	status=0; \
	while [ ! -f $(LANE_LOGS)/views_3_0.done ]; do sleep 10; done; \
	$(MAKE) --no-print-directory wide-views || status=1; \
	while [ ! -f $(LANE_LOGS)/signoff_3_0.done ]; do sleep 10; done; \
	$(MAKE) --no-print-directory wide-signoff-run || status=1; \
	flock $(LANE_LOGS)/own-checks.lock $(MAKE) --no-print-directory wide-own-checks || status=1; \
	exit $$status

.PHONY: signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-lane-4 signoff-lane-5

signoff:
	mkdir -p $(LANE_LOGS) && rm -f $(LANE_LOGS)/views_2_0.done $(LANE_LOGS)/views_3_0.done $(LANE_LOGS)/signoff_3_0.done
	$(MAKE) --no-print-directory eco-src eco140-src lp140-src compact-src wide-src
	status=0; \
	for lane in 1 2 3 4 5; do \
	  jobs=$(LANE_JOBS); [ $$lane -gt 2 ] && jobs=$(LANE_JOBS_SHORT); \
	  $(MAKE) --no-print-directory signoff-lane-$$lane JOBS=$$jobs > $(LANE_LOGS)/lane_$$lane.log 2>&1 & \
	  eval pid_$$lane=$$!; \
	done; \
	for lane in 1 2 3 4 5; do \
	  eval pid=\$$pid_$$lane; \
	  if wait $$pid; then echo "lane $$lane passed"; else echo "lane $$lane FAILED"; status=1; fi; \
	  grep -E "^SIGNOFF|own check .* FAILED" $(LANE_LOGS)/lane_$$lane.log; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
