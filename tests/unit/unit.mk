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
