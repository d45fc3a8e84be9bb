# RELEASE 3.0, POWER AT 140 MHZ
# A new base, all layers, of the release 2.1 function with finer clock gating. The patch in lp_140/ applies
# after those of eco/ and eco_140/ to a copy of the frozen sources in build/lp_140/src, and the 2.0 flow
# builds it on the 2.0 outline and pins with the settings of lp_140/config.mk, in folders under build/lp_140.

LP140_BUILD   := build/lp_140
LP140_SRC     := $(LP140_BUILD)/src
LP140_CONFIG  := signoff/$(TOP)_140_lp.toml
LP140_PATCHES := $(ECO140_PATCHES) lp_140/rtl.patch lp_140/unit.patch

LP140_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("lp_140/design.json"))["files"]))' 2>/dev/null)

.PHONY: lp140-src lp140-src-run lp140-bench lp140-ci-bench

# The 2.1 testbench patch reads its register scenarios from the 2.1 copy, whose cases are those of 3.0.
lp140-src: eco140-src
	$(call when-changed,$(LP140_BUILD)/stamps/src,$(LP140_PATCHES) $(ECO_COPIED),$(LP140_SRC)/rtl/sittella_rsd.sv,lp140-src-run)

lp140-src-run:
	rm -rf $(LP140_SRC) && mkdir -p $(LP140_SRC)
	cp -r rtl tb model tests $(LP140_SRC)/
	find $(LP140_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LP140_PATCHES); do \
	  patch -d $(LP140_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "lp_140: $$patch does not apply"; exit 1; }; \
	done
	cd $(LP140_SRC) && $(PYTHON) -m model.make_cases --quiet --out tests/cases

# TESTBENCH OF THE 3.0 RTL
# The 2.1 testbench and cases, unchanged.
lp140-bench: lp140-src
	signoff run $(LP140_CONFIG) --only lock,design,bench -j $(JOBS) --out $(LP140_BUILD)/signoff/bench

lp140-ci-bench: lp140-src
	signoff run $(LP140_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(LP140_BUILD)/signoff/ci-bench

# SYNTHESIS
LP140_AS_BUILD = $(GRADE_AS_BUILD) RTL_FILES="$(LP140_RTL_FILES)" FLOW_BUILD=$(LP140_BUILD)/flow \
  FLOW_WORK=$(abspath $(LP140_BUILD)/flow/orfs) FLOW_CONFIG=$(abspath lp_140/config.mk) \
  FLOW_SETTINGS="flow/config.mk grade_140/config.mk lp_140/config.mk" SYNTH_SETTINGS="grade_140/config.mk lp_140/config.mk" \
  PLACE_HOOKS="flow/scan_stitch.tcl grade_140/global_place.tcl lp_140/global_place.tcl lp_140/spares.tcl" \
  CTS_HOOKS="flow/post_cts.tcl flow/clock_latency.tcl grade_140/pre_cts.tcl grade_140/clock_root.tcl grade_140/sram_clock.tcl lp_140/pre_cts.tcl" \
  FILL_BUILD=$(LP140_BUILD)/fill VIEWS_DIR=$(LP140_BUILD)/views ABSTRACT_BUILD=$(LP140_BUILD)/abstract \
  HANDOFF_BUILD=$(LP140_BUILD)/handoff NETCHECK_DIR=$(LP140_BUILD)/netcheck NETCHECK_NETLIST=$(LP140_BUILD)/views/sittella_rsd.v \
  SCAN_STITCH_LOG=$(abspath $(LP140_BUILD)/flow/orfs)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  CONFIG=$(LP140_CONFIG) FILL_CONFIG=signoff/$(TOP)_140_lp_filled.toml EARLY_OUT=$(LP140_BUILD)/signoff/early \
  ECO_BALANCE_TCL=lp_140/balance.tcl CLOCK_BALANCE_LIMIT=0.15 \
  SIGNOFF_DIR=build/signoff/$(TOP)_140_lp SIGNOFF_REPORT=build/signoff/$(TOP)_140_lp/report.json EM_SIGNOFF_DIR=build/signoff/$(TOP)_140_lp

# Any target of the 1.0 flow and checks runs for release 3.0 as lp140-TARGET.
lp140-%: lp140-src
	$(MAKE) --no-print-directory $* $(LP140_AS_BUILD)

# OWN CHECKS ON 3.0
# The RTL unit tests run on the 3.0 sources, the layout checks on the 3.0 layout with its folders.
LP140_VIEWS   := $(LP140_BUILD)/views
LP140_REPORTS := $(LP140_BUILD)/flow/reports
LP140_CHECKS  := eco140-model-test lp140-score-unit lp140-sameword-counts lp140-clock-report lp140-check-floorplan \
                 lp140-check-abstract lp140-abstract-trial lp140-compare-lef lp140-handoff-sta lp140-handoff-models \
                 lp140-flow-check lp140-power-sources lp140-scan-sim lp140-xcheck lp140-placed-equivalence \
                 lp140-rtl-equivalence lp140-rtl-equivalence-fault lp140-em-check lp140-correlation \
                 lp140-gate-activity lp140-gate-activity-fault lp140-rtl-equivalence-gate-fault lp140-register-compare \
                 lp140-register-compare-fault lp140-spare-report lp140-mutant-answers lp140-nms-unit \
                 lp140-nms-unit-fault lp140-nms-mutant-answer

.PHONY: lp140-own-checks lp140-signoff-run lp140-compare-lef lp140-score-unit lp140-sameword-counts lp140-fill-density

lp140-own-checks: lp140-views
	status=0; \
	for target in $(LP140_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# The score path's gates are the library's cells, so the unit test takes the kit's functional cell models.
LP140_GATE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

lp140-score-unit: lp140-src
	$(MAKE) --no-print-directory score-unit SCORE_UNIT_DIR=$(LP140_BUILD)/tb/score_unit \
	  SCORE_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(LP140_SRC)/,rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv) $(LP140_GATE_MODELS)" \
	  SCORE_UNIT_CASES=$(LP140_SRC)/tests/unit/score_cases.hex

# The cases of the copy are checked against the 3.0 model before the bench runs.
LP140_NMS_FILES = rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/sram_2p.sv rtl/record_fifo.sv rtl/nms.sv tests/unit/nms_gate_tb.sv

.PHONY: lp140-nms-unit lp140-nms-unit-fault

lp140-nms-unit: lp140-src
	$(MAKE) --no-print-directory nms-cases-check nms-unit NMS_UNIT_DIR=$(LP140_BUILD)/tb/nms_unit \
	  NMS_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(LP140_SRC)/,$(LP140_NMS_FILES)) $(NMS_UNIT_MODELS)" \
	  NMS_UNIT_CASES=$(LP140_SRC)/tests/unit NMS_CASES_GENERATOR=$(LP140_SRC)/tests/unit/make_nms_cases.py

# The bad input is the expected file with the first survivor's score one too high, which must fail that record alone.
LP140_NMS_FAULT := $(LP140_BUILD)/tb/nms_fault

lp140-nms-unit-fault: lp140-src
	rm -rf $(LP140_NMS_FAULT) && mkdir -p $(LP140_NMS_FAULT)/cases
	$(PYTHON) $(LP140_SRC)/tests/unit/make_nms_cases.py --wrong-score --out $(LP140_NMS_FAULT)/cases
	if $(MAKE) --no-print-directory nms-unit NMS_UNIT_DIR=$(LP140_NMS_FAULT) \
	  NMS_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(LP140_SRC)/,$(LP140_NMS_FILES)) $(NMS_UNIT_MODELS)" \
	  NMS_UNIT_CASES=$(LP140_NMS_FAULT)/cases > $(LP140_NMS_FAULT)/make.log 2>&1; then \
	  echo "lp140-nms-unit-fault: the NMS unit test passed with a wrong expected score"; exit 1; fi
	@grep -q "^record 0: expected" $(LP140_NMS_FAULT)/run.log && grep -q " 1 failed$$" $(LP140_NMS_FAULT)/run.log \
	  || { echo "lp140-nms-unit-fault: the NMS unit test did not fail on the wrong score alone"; tail -5 $(LP140_NMS_FAULT)/run.log; exit 1; }
	@grep "^record 0: expected" $(LP140_NMS_FAULT)/run.log
	@echo "lp140-nms-unit-fault: the NMS unit test failed on the wrong expected score, as it must"

lp140-sameword-counts: lp140-src
	$(MAKE) --no-print-directory sameword-counts RTL_FILES="$(LP140_RTL_FILES)" SAMEWORD_CASE=$(LP140_SRC)/tests/cases/sameword \
	  SAMEWORD_RUN=$(LP140_BUILD)/sameword/counts

# The abstract must be release 2.0's: outline, keep-out, pin names, edges, order and places.
lp140-compare-lef: lp140-views grade-views
	$(PYTHON) scripts/compare_lef.py --reference $(GRADE_VIEWS)/sittella_rsd.lef --candidate $(LP140_VIEWS)/sittella_rsd.lef

# SIGN-OFF OF 3.0
lp140-signoff-run: lp140-views
	signoff run $(LP140_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

lp140-fill-density: lp140-views
	signoff run signoff/$(TOP)_140_lp_filled.toml --only drc -j 4 --out $(LP140_BUILD)/fill/signoff-drc

# Spares of 3.0 against 2.0: types, those near the register block and the cfg_clk flops' places.
.PHONY: lp140-spare-report

lp140-spare-report:
	@test -f $(LP140_BUILD)/flow/sittella_rsd.final.def -a -f $(GRADE_BUILD)/flow/sittella_rsd.final.def || \
	  { echo "lp140-spare-report: make grade-views and lp140-views first"; exit 1; }
	mkdir -p $(LP140_BUILD)/reports
	$(PYTHON) scripts/spare_report.py $(LP140_BUILD)/flow/sittella_rsd.final.def \
	  --reference $(GRADE_BUILD)/flow/sittella_rsd.final.def --names 2.0 3.0 | tee $(LP140_BUILD)/reports/spares.txt

# SURVIVORS OF SIGN-OFF'S DRAW
# A copy of the 3.0 sources with the surviving mutant of the retire buffer's word information (the last flag of
# r3 even entry 3 inverted where it is written) must fail the score unit test, which the testbench does not.
LP140_MUTANT       := tests/faults/mutants/score_info_last.patch
LP140_MUTANT_BUILD := $(LP140_BUILD)/mutant

.PHONY: lp140-mutant-answers

lp140-mutant-answers: lp140-src
	rm -rf $(LP140_MUTANT_BUILD) && mkdir -p $(LP140_MUTANT_BUILD)
	cp -r $(LP140_SRC) $(LP140_MUTANT_BUILD)/src
	patch -d $(LP140_MUTANT_BUILD)/src -p1 --no-backup-if-mismatch --forward -s < $(LP140_MUTANT)
	if $(MAKE) --no-print-directory score-unit SCORE_UNIT_DIR=$(LP140_MUTANT_BUILD)/score_unit \
	  SCORE_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(LP140_MUTANT_BUILD)/src/,rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv) $(LP140_GATE_MODELS)" \
	  SCORE_UNIT_CASES=$(LP140_MUTANT_BUILD)/src/tests/unit/score_cases.hex > $(LP140_MUTANT_BUILD)/score_unit.log 2>&1; then \
	  echo "lp140-mutant-answers: the score unit test passed on the mutant"; exit 1; fi
	@grep -q "expected score" $(LP140_MUTANT_BUILD)/score_unit/run.log \
	  || { echo "lp140-mutant-answers: the score unit test failed on the mutant for another reason"; tail -5 $(LP140_MUTANT_BUILD)/score_unit/run.log; exit 1; }
	@echo "lp140-mutant-answers: the score unit test caught the mutant of the word information's last flag"

# The survivor of the 3.0 draw, the clock pin of the NMS vertical gate inverted, must fail the NMS unit test on its
# records. The testbench cannot see it, because the registers behind that gate take the same values at the falling
# edge as at the next rising edge. The unit test holds the test enable high across every falling edge, which opens
# only a gate clocked from the inverted clock.
LP140_NMS_MUTANT       := tests/faults/mutants/nms_vertical_clock.patch
LP140_NMS_MUTANT_BUILD := $(LP140_BUILD)/nms_mutant

.PHONY: lp140-nms-mutant-answer

lp140-nms-mutant-answer: lp140-src
	rm -rf $(LP140_NMS_MUTANT_BUILD) && mkdir -p $(LP140_NMS_MUTANT_BUILD)
	cp -r $(LP140_SRC) $(LP140_NMS_MUTANT_BUILD)/src
	patch -d $(LP140_NMS_MUTANT_BUILD)/src -p1 --no-backup-if-mismatch --forward -s < $(LP140_NMS_MUTANT)
	if $(MAKE) --no-print-directory nms-unit NMS_UNIT_DIR=$(LP140_NMS_MUTANT_BUILD)/nms_unit \
	  NMS_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(LP140_NMS_MUTANT_BUILD)/src/,$(LP140_NMS_FILES)) $(NMS_UNIT_MODELS)" \
	  NMS_UNIT_CASES=$(LP140_NMS_MUTANT_BUILD)/src/tests/unit > $(LP140_NMS_MUTANT_BUILD)/nms_unit.log 2>&1; then \
	  echo "lp140-nms-mutant-answer: the NMS unit test passed on the mutant"; exit 1; fi
	@grep -q "^record [0-9]*: expected" $(LP140_NMS_MUTANT_BUILD)/nms_unit/run.log \
	  && ! grep -q "^timed out" $(LP140_NMS_MUTANT_BUILD)/nms_unit/run.log \
	  || { echo "lp140-nms-mutant-answer: the NMS unit test failed on the mutant for another reason"; tail -5 $(LP140_NMS_MUTANT_BUILD)/nms_unit/run.log; exit 1; }
	@grep -m 3 "^record [0-9]*: expected" $(LP140_NMS_MUTANT_BUILD)/nms_unit/run.log
	@grep "records passed" $(LP140_NMS_MUTANT_BUILD)/nms_unit/run.log
	@echo "lp140-nms-mutant-answer: the NMS unit test caught the clock inverted at the vertical gate"
