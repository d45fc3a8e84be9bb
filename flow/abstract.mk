# ABSTRACT VIEW
# The abstract is written again from the final database at every call, so it follows each ECO.
ABSTRACT_BUILD := build/abstract
ABSTRACT_LEF   ?= $(ABSTRACT_BUILD)/sittella_rsd.lef
ABSTRACT_DB    ?= $(ECO_RESULTS)/6_final.odb
ABSTRACT_WORK   = $(ABSTRACT_BUILD)/work/$(subst /,_,$(basename $(ABSTRACT_LEF)))
ABSTRACT_RAW    = $(ABSTRACT_WORK)/raw.lef
ABSTRACT_FACTS  = $(ABSTRACT_WORK)/facts.txt
ABSTRACT_CHECK_ARGS ?=
ABSTRACT_CHECK  = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)) \
                 $(ABSTRACT_CHECK_ARGS) --abstract-facts $(ABSTRACT_FACTS) --abstract

.PHONY: views-abstract views-abstract-run check-abstract check-abstract-fault

views-abstract: eco
	$(MAKE) --no-print-directory views-abstract-run

views-abstract-run:
	mkdir -p $(ABSTRACT_WORK) $(dir $(ABSTRACT_LEF))
	ABSTRACT_DB=$(abspath $(ABSTRACT_DB)) ABSTRACT_RAW_LEF=$(abspath $(ABSTRACT_RAW)) \
	  ABSTRACT_FACTS=$(abspath $(ABSTRACT_FACTS)) $(PNR_EXE) -exit flow/abstract.tcl \
	  > $(ABSTRACT_WORK)/abstract.log 2>&1 || { tail -20 $(ABSTRACT_WORK)/abstract.log; exit 1; }
	$(PYTHON) scripts/lef_abstract.py --raw $(ABSTRACT_RAW) --facts $(ABSTRACT_FACTS) \
	  $(addprefix --lef ,$(SYNTH_LEF_FILES)) --out $(ABSTRACT_LEF)

check-abstract: views-abstract
	$(ABSTRACT_CHECK) $(ABSTRACT_LEF)

# BAD INPUT
# The damaged copy closes the keep-out again, obstructs TopMetal2, drops the footprint, moves a pin to
# TopMetal1 and changes or drops antenna figures. Every one of those items must fail.
ABSTRACT_FAULT := $(ABSTRACT_BUILD)/fault/sittella_rsd.lef

check-abstract-fault: views-abstract
	$(PYTHON) tests/faults/floorplan/damage_abstract.py --lef $(ABSTRACT_LEF) --out $(ABSTRACT_FAULT)
	@$(ABSTRACT_CHECK) $(ABSTRACT_FAULT) > $(ABSTRACT_FAULT).log; status=$$?; cat $(ABSTRACT_FAULT).log; \
	missed=""; \
	for item in keep-out "chip layer" obstructions footprint pins antennas; do \
	  grep -q "^FAIL abstract $$item:" $(ABSTRACT_FAULT).log || missed="$$missed, $$item"; \
	done; \
	if [ $$status -ne 1 ] || [ -n "$$missed" ]; then \
	  echo "check-abstract-fault: exit $$status on the damaged abstract, not failed$${missed#,}"; exit 1; \
	fi; \
	echo "check-abstract-fault: the check failed on the damaged abstract as it must"

# CHIP TRIAL
# A small chip places a stand-in for the sensor in the keep-out, routes to it and to two of the block's
# inputs, and routes one net straight across the block, where only TopMetal2 is open.
ABSTRACT_TRIAL := $(ABSTRACT_BUILD)/trial

# abstract-trial LEF, DIR: placement, routes, DRC and antennas of the trial chip with the abstract LEF.
define abstract-trial
	rm -rf $(2) && mkdir -p $(2)
	TRIAL_DIR=$(abspath $(2)) TRIAL_LEF=$(abspath $(1)) TECH_LEF=$(SYNTH_TECH_LEF) \
	  CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef TRACKS_TCL=$(PLATFORM_DIR)/make_tracks.tcl \
	  $(PNR_EXE) -threads 4 -exit flow/abstract_trial.tcl > $(2)/trial.log 2>&1; status=$$?; \
	  grep -E "^TRIAL|overlaps|ERROR" $(2)/trial.log; exit $$status
endef

.PHONY: abstract-trial abstract-trial-fault

abstract-trial: views-abstract
	$(call abstract-trial,$(ABSTRACT_LEF),$(ABSTRACT_TRIAL))

# The damaged copy of check-abstract-fault must fail the trial.
abstract-trial-fault: check-abstract-fault
	@if $(MAKE) --no-print-directory -o views-abstract abstract-trial ABSTRACT_LEF=$(ABSTRACT_FAULT) \
	    ABSTRACT_TRIAL=$(ABSTRACT_TRIAL)-fault; then \
	  echo "abstract-trial-fault: the trial passed the damaged abstract"; exit 1; \
	else \
	  echo "abstract-trial-fault: the trial failed on the damaged abstract as it must"; \
	fi
