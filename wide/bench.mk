# TESTBENCH OF THE 512-PIXEL DERIVATIVE

.PHONY: wide-bench wide-ci-bench wide-score-unit wide-sameword-counts wide-nms-unit

wide-bench: wide-src
	signoff run $(WIDE_CONFIG) --only lock,design,bench -j $(JOBS) --out $(WIDE_BUILD)/signoff/bench

wide-ci-bench: wide-src
	signoff run $(WIDE_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(WIDE_BUILD)/signoff/ci-bench

# UNIT TESTS ON THE DERIVATIVE'S SOURCES
# The kit's functional models stand in for the 1024x32 banks, the 512x32 line stores and the clock gate cell.
WIDE_KIT         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
WIDE_UNIT_MODELS = $(WIDE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                   $(WIDE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(WIDE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(WIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(WIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The score path cases are those of release 2.1, whose rows of 128 cells the bench fills to 256.
wide-score-unit: wide-src
	$(MAKE) --no-print-directory score-unit SCORE_UNIT_DIR=$(WIDE_BUILD)/tb/score_unit \
	  SCORE_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(WIDE_SRC)/,rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv) $(WIDE_UNIT_MODELS)" \
	  SCORE_UNIT_CASES=$(WIDE_SRC)/tests/unit/score_cases.hex

# The probe also counts back-to-back votes on word 63 of a ring row and on word 1023, and fails where a
# bank has none of either.
wide-sameword-counts: wide-src
	$(MAKE) --no-print-directory sameword-counts SAMEWORD_CASE=tests/cases/wide/sameword \
	  SAMEWORD_RUN=$(WIDE_BUILD)/sameword/counts \
	  SAMEWORD_FILES="+define+FUNCTIONAL $(WIDE_RTL_FILES) $(addprefix $(WIDE_SRC)/tests/unit/,sameword_bank_counter.sv sameword_probe_tb.sv) $(WIDE_UNIT_MODELS)"

# The NMS cases of the copy are checked against the derivative's model before the bench runs.
WIDE_NMS_FILES = rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/sram_2p.sv rtl/record_fifo.sv rtl/nms.sv tests/unit/nms_gate_tb.sv

wide-nms-unit: wide-src
	$(MAKE) --no-print-directory nms-cases-check nms-unit NMS_UNIT_DIR=$(WIDE_BUILD)/tb/nms_unit \
	  NMS_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(WIDE_SRC)/,$(WIDE_NMS_FILES)) $(WIDE_UNIT_MODELS)" \
	  NMS_UNIT_CASES=$(WIDE_SRC)/tests/unit NMS_CASES_GENERATOR=$(WIDE_SRC)/tests/unit/make_nms_cases.py

# SURVIVORS OF SIGN-OFF'S DRAW
# Two mutants of the derivative's draw survive the testbench. The clock pin of the NMS vertical gate
# inverted is the survivor of release 3.0, which no run in functional mode can see. The suppression's
# compare with the lower far neighbour stuck at 1 needs smoothed scores that no case of the model holds.
# Each must fail the NMS unit test on its records.
WIDE_MUTANT_BUILD := $(WIDE_BUILD)/mutant

# wide-nms-mutant NAME: the NMS unit test on the mutated copy in $(WIDE_MUTANT_BUILD)/NAME/src.
define wide-nms-mutant
	if $(MAKE) --no-print-directory nms-unit NMS_UNIT_DIR=$(WIDE_MUTANT_BUILD)/$(1)/nms_unit \
	  NMS_UNIT_FILES="+define+FUNCTIONAL $(addprefix $(WIDE_MUTANT_BUILD)/$(1)/src/,$(WIDE_NMS_FILES)) $(WIDE_UNIT_MODELS)" \
	  NMS_UNIT_CASES=$(WIDE_MUTANT_BUILD)/$(1)/src/tests/unit > $(WIDE_MUTANT_BUILD)/$(1)/nms_unit.log 2>&1; then \
	  echo "wide-mutant-answers: the NMS unit test passed on mutant $(1)"; exit 1; fi
	@grep -q "^record [0-9]*: expected" $(WIDE_MUTANT_BUILD)/$(1)/nms_unit/run.log \
	  && ! grep -q "^timed out" $(WIDE_MUTANT_BUILD)/$(1)/nms_unit/run.log \
	  || { echo "wide-mutant-answers: the NMS unit test failed on mutant $(1) for another reason"; tail -5 $(WIDE_MUTANT_BUILD)/$(1)/nms_unit/run.log; exit 1; }
	@grep -m 2 "^record [0-9]*: expected" $(WIDE_MUTANT_BUILD)/$(1)/nms_unit/run.log
	@echo "wide-mutant-answers: the NMS unit test caught mutant $(1)"
endef

.PHONY: wide-mutant-answers

wide-mutant-answers: wide-src
	rm -rf $(WIDE_MUTANT_BUILD) && mkdir -p $(WIDE_MUTANT_BUILD)/vertical_clock $(WIDE_MUTANT_BUILD)/lower_far
	cp -r $(WIDE_SRC) $(WIDE_MUTANT_BUILD)/vertical_clock/src
	patch -d $(WIDE_MUTANT_BUILD)/vertical_clock/src -p1 --no-backup-if-mismatch --forward -s < tests/faults/mutants/nms_vertical_clock.patch
	$(call wide-nms-mutant,vertical_clock)
	cp -r $(WIDE_SRC) $(WIDE_MUTANT_BUILD)/lower_far/src
	sed -i "s/ && center >= lower_far && / \&\& 1'b1 \&\& /" $(WIDE_MUTANT_BUILD)/lower_far/src/rtl/nms.sv
	@grep -q "&& 1'b1 && center >= lower_center" $(WIDE_MUTANT_BUILD)/lower_far/src/rtl/nms.sv \
	  || { echo "wide-mutant-answers: the lower far compare is not in nms.sv"; exit 1; }
	$(call wide-nms-mutant,lower_far)
