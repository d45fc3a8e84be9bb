# HAND-OFF CONSTRAINTS AND TIMING MODEL CHECKS

HANDOFF_BUILD   := build/handoff
HANDOFF_DIR     ?= $(HANDOFF_BUILD)/views
HANDOFF_DB      ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_VIEWS   ?= $(VIEWS_DIR)
SIGNOFF_DIR     ?= build/signoff/sittella_rsd
HANDOFF_LAYOUT  ?= $(FINAL_DEF)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast
STA_EXE         ?= sta

# The model holds each port's net inside the block as a lumped pin capacitance, where the flat timing drives
# its RC from the port's driving cell. On the long core_clk and m_axis_cand_tready nets that moves the
# wrapper by up to 17 ps, so the model comparison allows 20 ps.
HANDOFF_MODEL_LIMIT_PS ?= 20

HANDOFF_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# The layout tool runs in a work folder of its own, so that nothing is written under the main flow's.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
               WORK_HOME=$(abspath $(HANDOFF_BUILD)/orfs) OPENROAD_EXE=$(PNR_EXE)
HANDOFF_CHECK = STA_EXE=$(STA_EXE) $(PYTHON) scripts/handoff_check.py --netlist $(HANDOFF_VIEWS)/sittella_rsd.v \
                --views $(HANDOFF_VIEWS) --libs slow "$(HANDOFF_LIBS_slow)" --libs fast "$(HANDOFF_LIBS_fast)"

.PHONY: handoff-sdc handoff-sta handoff-models handoff-checks
.PHONY: handoff-sdc-fault handoff-sta-fault handoff-models-fault handoff-faults

# RESOLVED SDC
handoff-sdc:
	@test -f $(HANDOFF_DB) || { echo "handoff-sdc: no final database $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_BUILD)/logs
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  spef=$(abspath $(HANDOFF_VIEWS))/sittella_rsd_$$corner.spef; log=$(HANDOFF_BUILD)/logs/sdc_$${mode}_$$corner.log; \
	  test -f $$spef || { echo "handoff-sdc: no parasitics $$spef"; exit 1; }; \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SPEF=$$spef HANDOFF_SDC=$(abspath constraints/$$mode.sdc) \
	    HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/sittella_rsd_$${mode}_$$corner.sdc \
	    $(HANDOFF_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
	    RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo "$$mode $$corner: $$(grep '^worst slack' $$log | tr '\n' ' ')"; \
	done; done
	$(HANDOFF_CHECK) sdc --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/sdc

# PLAIN SESSIONS AGAINST SIGN-OFF
handoff-sta: handoff-sdc
	$(HANDOFF_CHECK) sta --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/sta --signoff $(SIGNOFF_DIR) --layout $(HANDOFF_LAYOUT)

# TIMING MODELS IN A WRAPPER
handoff-models: handoff-sdc
	$(HANDOFF_CHECK) models --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/models --model-dir $(HANDOFF_VIEWS) \
	  --limit-ps $(HANDOFF_MODEL_LIMIT_PS) --layout $(HANDOFF_LAYOUT)

handoff-checks: handoff-sta handoff-models

# BAD INPUTS
# Each check must fail on its bad input. The run's own output shows which items failed.
handoff-sdc-fault:
	@if $(HANDOFF_CHECK) sdc --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/faults/sdc \
	    --sdc tests/faults/handoff/helper_budget.sdc; then \
	  echo "handoff-sdc-fault: the check passed tests/faults/handoff/helper_budget.sdc"; exit 1; \
	else echo "handoff-sdc-fault: the check failed on tests/faults/handoff/helper_budget.sdc as it must"; fi

handoff-sta-fault: handoff-sdc
	@if $(HANDOFF_CHECK) sta --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/faults/sta --signoff $(SIGNOFF_DIR) \
	    --layout $(HANDOFF_LAYOUT) --extra-sdc tests/faults/handoff/core_uncertainty.sdc; then \
	  echo "handoff-sta-fault: the check passed tests/faults/handoff/core_uncertainty.sdc"; exit 1; \
	else echo "handoff-sta-fault: the check failed on tests/faults/handoff/core_uncertainty.sdc as it must"; fi

handoff-models-fault: handoff-sdc
	@rm -rf $(HANDOFF_BUILD)/faults/model && mkdir -p $(HANDOFF_BUILD)/faults/model
	@for corner in $(HANDOFF_CORNERS); do \
	  sed -f tests/faults/handoff/model.sed $(HANDOFF_VIEWS)/sittella_rsd_$$corner.lib \
	    > $(HANDOFF_BUILD)/faults/model/sittella_rsd_$$corner.lib; done
	@if $(HANDOFF_CHECK) models --dir $(HANDOFF_DIR) --work $(HANDOFF_BUILD)/faults/models \
	    --model-dir $(HANDOFF_BUILD)/faults/model --limit-ps $(HANDOFF_MODEL_LIMIT_PS) --layout $(HANDOFF_LAYOUT); then \
	  echo "handoff-models-fault: the check passed the models edited by tests/faults/handoff/model.sed"; exit 1; \
	else echo "handoff-models-fault: the check failed on the models edited by tests/faults/handoff/model.sed as it must"; fi

handoff-faults: handoff-sdc-fault handoff-sta-fault handoff-models-fault
