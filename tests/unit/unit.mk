# SCORE PATH UNIT TEST
# The expected scores and radii in score_cases.hex come from the model's cell_score, through
# make_score_cases.py. The file is committed, and score-cases-check shows that it is current.
PYTHON           ?= python3
SCORE_UNIT_DIR   := $(BUILD)/tb/score_unit
SCORE_UNIT_FILES := rtl/rsd_pkg.sv rtl/record_fifo.sv rtl/score_path.sv tests/unit/score_path_tb.sv
SCORE_UNIT_CASES := tests/unit/score_cases.hex

.PHONY: score-unit score-cases score-cases-check

score-cases:
	$(PYTHON) tests/unit/make_score_cases.py --out $(SCORE_UNIT_CASES)

score-cases-check:
	mkdir -p $(SCORE_UNIT_DIR)
	$(PYTHON) tests/unit/make_score_cases.py --out $(SCORE_UNIT_DIR)/score_cases.hex
	diff -q $(SCORE_UNIT_CASES) $(SCORE_UNIT_DIR)/score_cases.hex

# The simulator comes from the tool make include as run-simulation TOP, FILES, DIR, PLUSARGS, which
# must exit non-zero when the bench fails. Without it the open simulator runs the bench.
ifdef run-simulation
score-unit:
	$(call run-simulation,score_path_tb,$(SCORE_UNIT_FILES),$(SCORE_UNIT_DIR),+cases=$(SCORE_UNIT_CASES))
else
score-unit:
	mkdir -p $(SCORE_UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module score_path_tb \
	  -Mdir $(SCORE_UNIT_DIR) $(SCORE_UNIT_FILES) > $(SCORE_UNIT_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCORE_UNIT_DIR)/build.log; exit 1; }
	$(SCORE_UNIT_DIR)/Vscore_path_tb +cases=$(SCORE_UNIT_CASES)
endif

# SAME-WORD COUNTS
# The probe bench streams a case through the ports and counts, per bank, the operations in the add
# stage whose forward_select bit shows the same word one, two or three cycles ahead. It fails when a
# bank has no such vote pair at distance 1, when a record differs or when the watchdog ends the run.
PDK_ROOT          ?= /opt/pdk
SAMEWORD_DIR      := $(BUILD)/sameword
SAMEWORD_CASE     ?= tests/cases/sameword
SAMEWORD_RUN      ?= $(SAMEWORD_DIR)/counts
SAMEWORD_WATCHDOG ?= 100000
SAMEWORD_FAULT    := tests/faults/sameword/full_width_bars
SAMEWORD_ARGS     = +case=$(SAMEWORD_CASE) +watchdog_cycles=$(SAMEWORD_WATCHDOG)

# The kit's models stand in for the SRAMs, in their functional form, and for the clock gate cell.
SAMEWORD_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SAMEWORD_FILES    = +define+FUNCTIONAL $(RTL_FILES) \
                    tests/unit/sameword_bank_counter.sv tests/unit/sameword_probe_tb.sv \
                    $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                    $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SAMEWORD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(SAMEWORD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: sameword-probe sameword-counts sameword-counts-fault sameword-fault-case sameword-fault-case-check

ifdef run-simulation
sameword-probe:
	@test -n "$(RTL_FILES)" || { echo "sameword-probe: no RTL files (design.json)"; exit 1; }
	$(call run-simulation,sameword_probe_tb,$(SAMEWORD_FILES),$(SAMEWORD_RUN),$(SAMEWORD_ARGS))
else
sameword-probe:
	@echo "sameword-probe: no simulator, tools/tools.mk gives no run-simulation"; exit 1
endif

# The table and the closing line are printed whatever the result, and only a clean exit with the
# PASS line passes.
sameword-counts:
	@start=$$(date +%s); \
	log=$(SAMEWORD_RUN)/run.log; \
	mkdir -p $(SAMEWORD_RUN) && rm -f $$log; \
	$(MAKE) --no-print-directory sameword-probe SAMEWORD_CASE=$(SAMEWORD_CASE) SAMEWORD_RUN=$(SAMEWORD_RUN) \
	  SAMEWORD_WATCHDOG=$(SAMEWORD_WATCHDOG) > $(SAMEWORD_RUN)/make.log 2>&1; status=$$?; \
	if grep -q "^SAMEWORD " $$log 2>/dev/null; then sed -n '/^same-word pairs/,/^SAMEWORD /p' $$log; \
	else tail -20 $(SAMEWORD_RUN)/make.log; fi; \
	echo "sameword-counts: exit $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^SAMEWORD PASS" $$log

# The bad input passes the record comparison but has no same-word vote pair at distance 1 in any bank,
# so the probe must fail on the counts alone.
sameword-counts-fault: sameword-fault-case-check
	@$(MAKE) --no-print-directory sameword-counts SAMEWORD_CASE=$(SAMEWORD_FAULT) \
	  SAMEWORD_RUN=$(SAMEWORD_DIR)/fault; status=$$?; \
	log=$(SAMEWORD_DIR)/fault/run.log; \
	if [ $$status -ne 0 ] && grep -q "^SAMEWORD FAIL: no same-word vote pair at distance 1" $$log \
	  && ! grep -q "records differ" $$log; then \
	  echo "sameword-counts-fault: the probe failed on the bad input, as it must"; \
	else \
	  echo "sameword-counts-fault: the probe did not fail on the missing pairs alone"; exit 1; \
	fi

sameword-fault-case:
	$(PYTHON) tests/faults/sameword/make_fault_case.py --out tests/faults/sameword

sameword-fault-case-check:
	@rm -rf $(SAMEWORD_DIR)/fault_case
	@mkdir -p $(SAMEWORD_DIR)/fault_case
	$(PYTHON) tests/faults/sameword/make_fault_case.py --out $(SAMEWORD_DIR)/fault_case
	diff -r -q $(SAMEWORD_FAULT) $(SAMEWORD_DIR)/fault_case/full_width_bars

# NMS UNIT TEST
# make_nms_cases.py writes the cells and both thresholds in nms_cells.hex and the survivors and frame ends that
# the model's smooth and suppress give in nms_survivors.hex. Both files are committed, and nms-cases-check
# shows that they are current for the model beside the generator.
NMS_UNIT_DIR        := $(BUILD)/tb/nms_unit
NMS_UNIT_CASES      := tests/unit
NMS_CASES_GENERATOR := tests/unit/make_nms_cases.py
NMS_UNIT_MODELS      = $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                       $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                       $(SAMEWORD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(SAMEWORD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       $(SAMEWORD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NMS_UNIT_FILES       = +define+FUNCTIONAL rtl/rsd_pkg.sv rtl/clock_gate.sv rtl/sram_2p.sv rtl/record_fifo.sv \
                       rtl/nms.sv tests/unit/nms_gate_tb.sv $(NMS_UNIT_MODELS)
NMS_UNIT_ARGS        = +cells=$(NMS_UNIT_CASES)/nms_cells.hex +survivors=$(NMS_UNIT_CASES)/nms_survivors.hex

.PHONY: nms-unit nms-cases nms-cases-check

nms-cases:
	$(PYTHON) $(NMS_CASES_GENERATOR) --out $(NMS_UNIT_CASES)

nms-cases-check:
	rm -rf $(NMS_UNIT_DIR)/cases && mkdir -p $(NMS_UNIT_DIR)/cases
	$(PYTHON) $(NMS_CASES_GENERATOR) --out $(NMS_UNIT_DIR)/cases
	diff -q $(NMS_UNIT_CASES)/nms_cells.hex $(NMS_UNIT_DIR)/cases/nms_cells.hex
	diff -q $(NMS_UNIT_CASES)/nms_survivors.hex $(NMS_UNIT_DIR)/cases/nms_survivors.hex

ifdef run-simulation
nms-unit:
	$(call run-simulation,nms_gate_tb,$(NMS_UNIT_FILES),$(NMS_UNIT_DIR),$(NMS_UNIT_ARGS))
else
nms-unit:
	@echo "nms-unit: no simulator, tools/tools.mk gives no run-simulation"; exit 1
endif
