# METAL FILL
# The final DEF and GDS stay unfilled. Fill goes into a copy of the GDS under build/fill, which is the GDS
# that sign-off checks and the views hand over.
FILL_BUILD  := build/fill
FILL_ODB    := $(ECO_RESULTS)/6_final.odb
FILL_DEF    := $(FILL_BUILD)/sittella_rsd.final.def
FILLED_DEF  := $(FILL_BUILD)/sittella_rsd.filled.def
FILLED_GDS  := $(FILL_BUILD)/sittella_rsd_filled.gds
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_CONFIG := signoff/sittella_rsd_filled.toml
FILL_RULES_FILE ?= flow/fill.json

.PHONY: fill fill-run fill-timing fill-density fill-faults fill-check-fault fill-timing-fault

fill: eco
	$(call when-changed,$(FILL_BUILD)/stamps/fill,$(FILL_ODB) $(FINAL_DEF) $(FINAL_GDS) flow/fill.tcl $(FILL_RULES_FILE) \
	  scripts/fill/add_fill.py scripts/fill/check_fill.py scripts/fill/density.py,$(FILLED_GDS),fill-run)

# fill-gds RULES, DEF, GDS, LOG: fills the final database by RULES, then adds that fill and Activ fill to a
# copy of the final GDS.
define fill-gds
	@mkdir -p $(dir $(4))
	FILL_ODB=$(FILL_ODB) FILL_RULES=$(1) FILL_DEF=$(2) $(PNR_EXE) -threads 4 -exit flow/fill.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep "^FILL" $(4)
	$(FILL_PYTHON) scripts/fill/add_fill.py --gds $(FINAL_GDS) --def $(2) --out $(3)
endef

# The filled GDS takes its name only once the check has passed.
fill-run:
	rm -f $(FILLED_GDS) $(FILL_BUILD)/density_*.tsv
	cp $(FINAL_DEF) $(FILL_DEF)
	$(call fill-gds,$(FILL_RULES_FILE),$(FILLED_DEF),$(FILLED_GDS:.gds=.new.gds),$(FILL_BUILD)/logs/fill.log)
	$(FILL_PYTHON) scripts/fill/check_fill.py --unfilled $(FINAL_GDS) --filled $(FILLED_GDS:.gds=.new.gds) --def $(FILL_DEF)
	mv $(FILLED_GDS:.gds=.new.gds) $(FILLED_GDS)
	$(FILL_PYTHON) scripts/fill/density.py $(FINAL_GDS) -o $(FILL_BUILD)/density_unfilled.tsv
	$(FILL_PYTHON) scripts/fill/density.py $(FILLED_GDS) -o $(FILL_BUILD)/density_filled.tsv

# TIMING OF THE FILLED LAYOUT
# Both layouts are extracted and timed alike, so that the change is the fill's alone. Extraction follows
# sign-off: the kit's rules, each cut's resistance, then the capacitance times 1.12 at slow and 0.88 at fast.
FILL_TIMING    := $(FILL_BUILD)/timing
FILL_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_LEFS      := $(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)
FILL_LIBS_slow := $(SYNTH_LIB_FILES)
FILL_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FILL_SCALE_slow := 1.12
FILL_SCALE_fast := 0.88
FILL_DEF_unfilled := $(FILL_DEF)
FILL_DEF_filled   := $(FILLED_DEF)
FILL_MODES   := func shift
FILL_CORNERS := slow fast
FILL_JOBS    ?= 4

$(FILL_TIMING)/%.nominal.spef: scripts/fill/extract.tcl
	@mkdir -p $(dir $@)
	DEF_FILE=$(FILL_DEF_$*) SPEF_FILE=$@.new LEF_FILES="$(FILL_LEFS)" RCX_RULES=$(FILL_RCX_RULES) \
	  openroad -no_splash -threads 1 -exit scripts/fill/extract.tcl > $(FILL_TIMING)/extract_$*.log 2>&1 \
	  || { tail -20 $(FILL_TIMING)/extract_$*.log; exit 1; }
	mv $@.new $@

$(FILL_TIMING)/unfilled.nominal.spef: $(FILL_DEF)
$(FILL_TIMING)/filled.nominal.spef: $(FILLED_DEF)

# fill-timing-rules LAYOUT, CORNER: the scaled parasitics of one layout and corner, and its timing in each mode.
# The functional SDC times the test inputs free only where FLOW_SCAN_FREE is set, which sign-off never does.
define fill-timing-rules
$(FILL_TIMING)/$(1)_$(2).spef: $(FILL_TIMING)/$(1).nominal.spef scripts/scale_spef.py
	$(PYTHON) scripts/scale_spef.py $$< $(FILL_SCALE_$(2)) -o $$@

$(foreach mode,$(FILL_MODES),$(FILL_TIMING)/$(1)_$(mode)_$(2).log): $(FILL_TIMING)/$(1)_%_$(2).log: \
    $(FILL_TIMING)/$(1)_$(2).spef constraints/%.sdc scripts/fill/timing.tcl
	env -u FLOW_SCAN_FREE DEF_FILE=$(FILL_DEF_$(1)) SPEF_FILE=$$< SDC_FILES=constraints/$$*.sdc \
	  LIB_FILES="$(FILL_LIBS_$(2))" LEF_FILES="$(FILL_LEFS)" \
	  $(PNR_EXE) -threads 1 -exit scripts/fill/timing.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach layout,unfilled filled,$(foreach corner,$(FILL_CORNERS),$(eval $(call fill-timing-rules,$(layout),$(corner)))))

FILL_TIMING_LOGS := $(foreach layout,unfilled filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
                      $(FILL_TIMING)/$(layout)_$(mode)_$(corner).log)))

fill-timing: fill
	start=$$(date +%s); $(MAKE) --no-print-directory -j $(FILL_JOBS) $(FILL_TIMING_LOGS) && \
	  echo "fill-timing: extraction and timing in $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/fill/slack_table.py $(FILL_TIMING) --modes $(FILL_MODES) --corners $(FILL_CORNERS) \
	  -o $(FILL_BUILD)/slack_change.tsv

# DENSITY
# Sign-off's DRC with the kit's density rules, on the filled GDS against the unfilled database.
fill-density: fill
	signoff run $(FILL_CONFIG) --only drc -j 4 --out $(FILL_BUILD)/signoff-drc

# BAD INPUTS
# The fill check must fail on fill from rules that include TopMetal2, and the slack table on a timing run
# that ended without its slack line.
fill-faults: fill-check-fault fill-timing-fault

fill-check-fault: eco
	@rm -rf $(FILL_BUILD)/fault && mkdir -p $(FILL_BUILD)/fault
	$(call fill-gds,tests/faults/fill/topmetal2_fill.json,$(FILL_BUILD)/fault/filled.def,$(FILL_BUILD)/fault/filled.gds,$(FILL_BUILD)/fault/fill.log)
	@if $(FILL_PYTHON) scripts/fill/check_fill.py --unfilled $(FINAL_GDS) --filled $(FILL_BUILD)/fault/filled.gds \
	    --def $(FINAL_DEF); then \
	  echo "fill-check-fault: the check passed fill on TopMetal2"; exit 1; \
	else \
	  echo "fill-check-fault: the check failed on tests/faults/fill/topmetal2_fill.json as it must"; \
	fi

fill-timing-fault:
	@if $(PYTHON) scripts/fill/slack_table.py tests/faults/fill/timing --modes func --corners slow \
	    -o $(FILL_BUILD)/fault_slack.tsv; then \
	  echo "fill-timing-fault: the table passed a run without its slack line"; exit 1; \
	else \
	  echo "fill-timing-fault: the table failed on tests/faults/fill/timing as it must"; \
	fi
