# MACROS AND SETTINGS
WIDE_SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
WIDE_SRAM_LEFS   := $(foreach macro,$(WIDE_SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
WIDE_LEFS         = $(SYNTH_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(WIDE_SRAM_LEFS)
WIDE_CORES       ?= 4
WIDE_PERIOD      := $(shell sed -n 's/^export CORE_PERIOD *= *//p' wide/config.mk)

# The kit's functional SRAM models of the derivative's macros, for the scan and reset simulations of the netlist.
# The reset check waits for the derivative's clearing of 1024 words.
WIDE_NETCHECK_MODELS = +define+CLEARING_CYCLES=1024 $(NETCHECK_CELLS)/sg13g2_stdcell.v $(NETCHECK_CELLS)/sg13g2_udp.v \
                       $(foreach macro,$(WIDE_SRAM_MACROS),$(NETCHECK_SRAMS)/$(macro).v) \
                       $(NETCHECK_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The outline fixed at the RTL freeze. The spine of rows is the gap that the south row leaves for the south pins.
WIDE_OUTLINE                 := 2614.08x1867.32
WIDE_FLOORPLAN_CHECK_columns := --outline $(WIDE_OUTLINE) --spine 1220
WIDE_FLOORPLAN_CHECK_rows    := --outline $(WIDE_OUTLINE) --arrangement rows --spine 500

# wide-as-build FOLDER, ARRANGEMENT: the 3.0 flow's settings with the derivative's sources, macros, period and folders.
wide-as-build = $(LP140_AS_BUILD) RTL_FILES="$(WIDE_RTL_FILES)" FLOW_BUILD=$(1) FLOW_WORK=$(abspath $(1)/orfs) FLOW_GATED_PORTS=1 \
  FLOW_CONFIG=$(abspath wide/config.mk) WIDE_ARRANGEMENT=$(2) CORE_PERIOD=$(WIDE_PERIOD) SRAM_MACROS="$(WIDE_SRAM_MACROS)" \
  NUM_CORES=$(WIDE_CORES) SYNTH_THREADS=$(WIDE_CORES) \
  FLOW_SETTINGS="flow/config.mk grade_140/config.mk lp_140/config.mk wide/config.mk" \
  SYNTH_SETTINGS="grade_140/config.mk lp_140/config.mk wide/config.mk" \
  FLOORPLAN_HOOKS="$(FLOORPLAN_HOOKS) wide/floorplan.tcl" \
  SCAN_STITCH_LOG=$(abspath $(1)/orfs)/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log \
  FILL_BUILD=$(WIDE_BUILD)/fill VIEWS_DIR=$(WIDE_BUILD)/views ABSTRACT_BUILD=$(WIDE_BUILD)/abstract \
  HANDOFF_BUILD=$(WIDE_BUILD)/handoff NETCHECK_DIR=$(WIDE_BUILD)/netcheck NETCHECK_NETLIST=$(WIDE_BUILD)/views/sittella_rsd.v \
  NETCHECK_MODELS="$(WIDE_NETCHECK_MODELS)" EQUIVALENCE_FAULT_SOURCE=$(1)/equivalence/in \
  CONFIG=$(WIDE_CONFIG) FILL_CONFIG=signoff/$(TOP)_wide_filled.toml EARLY_OUT=$(WIDE_BUILD)/signoff/early \
  SIGNOFF_DIR=$(WIDE_SIGNOFF_OUT) SIGNOFF_REPORT=$(WIDE_SIGNOFF_OUT)/report.json \
  EM_SIGNOFF_DIR=$(WIDE_SIGNOFF_OUT) POWER_SOURCES=signoff/power_sources_wide.toml \
  FLOORPLAN_CHECK_ARGS="$(addprefix --lef ,$(WIDE_LEFS)) $(WIDE_FLOORPLAN_CHECK_$(2))" \
  FILL_RULES_FILE=$(WIDE_FILL_RULES)

# The fill takes release 4.0's rules, which put down more Metal2, because the SRAMs cover 39% of this core
# against 34% in release 1.0, where the earlier rules were made.
WIDE_FILL_RULES := compact_140/fill.json

WIDE_ARRANGEMENT := rows
WIDE_AS_BUILD     = $(call wide-as-build,$(WIDE_BUILD)/flow,$(WIDE_ARRANGEMENT))

# ARRANGEMENT TRIALS
# Each arrangement is built to global route with the same settings, in a folder of its own, and judged by its
# overflow, congestion picture, slack per group, fan-out length, clock insertion and placement picture.
WIDE_ARRANGEMENTS := columns rows

.PHONY: wide-trials wide-signoff-run wide-check-floorplan-fault wide-cell-count

wide-trials: $(addprefix wide-trial-,$(WIDE_ARRANGEMENTS))

wide-trial-%: wide-src
	$(MAKE) --no-print-directory grt grt-timing group-slack congestion-picture picture $(call wide-as-build,$(WIDE_BUILD)/trial_$*,$*)
	$(PYTHON) scripts/placement_regions.py $(WIDE_BUILD)/trial_$*/sittella_rsd.grt.def --lef $(WIDE_LEFS) --name $* \
	  > $(WIDE_BUILD)/trial_$*/reports/regions.txt
	cat $(WIDE_BUILD)/trial_$*/reports/regions.txt

# SYNTHESIS FIGURES
wide-cell-count: wide-synth
	@awk '/ cells$$/ { print "synthesized: " $$1 " cells with the 8 SRAMs, " $$2 " um2"; exit }' $(WIDE_BUILD)/flow/reports/synth_cells.txt
	@awk '/RM_IHPSG13_2P_/ { area += $$2 } / cells$$/ && !total { total = $$2 } END { printf "standard cells: %.0f um2, SRAMs: %.0f um2\n", total - area, area }' \
	  $(WIDE_BUILD)/flow/reports/synth_cells.txt

# SIGN-OFF
WIDE_SIGNOFF_OUT ?= $(WIDE_BUILD)/signoff/full

wide-signoff-run: wide-views
	signoff run $(WIDE_CONFIG) -j $(JOBS) --out $(WIDE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The floorplan check must fail the derivative's placement against a wrong outline, that of release 4.0.
wide-check-floorplan-fault: wide-place
	@if $(MAKE) --no-print-directory wide-check-floorplan WIDE_OUTLINE=1900.80x1387.26 \
	    > $(WIDE_BUILD)/floorplan_fault.log 2>&1; then \
	  echo "wide-check-floorplan-fault: the check passed the 4.0 outline"; exit 1; \
	elif grep -q "^FAIL outline: die is .* not 1900.800 x 1387.260 um" $(WIDE_BUILD)/floorplan_fault.log; then \
	  grep "^FAIL" $(WIDE_BUILD)/floorplan_fault.log; \
	  echo "wide-check-floorplan-fault: the check failed the 4.0 outline, as it must"; \
	else \
	  tail -5 $(WIDE_BUILD)/floorplan_fault.log; echo "wide-check-floorplan-fault: the check stopped for another reason"; exit 1; \
	fi

# OWN CHECKS ON 5.0
# The unit tests run on the derivative's sources, the layout checks on its layout with its folders.
WIDE_CHECKS := wide-model-test wide-check-cases wide-model-compat wide-score-unit wide-sameword-counts wide-nms-unit wide-mutant-answers \
               wide-clock-report wide-check-floorplan wide-check-floorplan-fault wide-check-abstract wide-abstract-trial \
               wide-handoff-sta wide-handoff-models wide-flow-check wide-flow-check-faults wide-power-sources \
               wide-scan-sim wide-xcheck wide-placed-equivalence wide-em-check wide-correlation wide-spare-report

.PHONY: wide-own-checks

wide-own-checks: wide-views
	status=0; \
	for target in $(WIDE_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# The spare set against 3.0's, whose register block box it copies.
.PHONY: wide-spare-report

wide-spare-report:
	@test -f $(WIDE_BUILD)/flow/sittella_rsd.final.def -a -f $(LP140_BUILD)/flow/sittella_rsd.final.def || \
	  { echo "wide-spare-report: make lp140-views and wide-views first"; exit 1; }
	mkdir -p $(WIDE_BUILD)/reports
	$(PYTHON) scripts/spare_report.py $(WIDE_BUILD)/flow/sittella_rsd.final.def \
	  --reference $(LP140_BUILD)/flow/sittella_rsd.final.def --names 3.0 5.0 | tee $(WIDE_BUILD)/reports/spares.txt

# Any target of the 1.0 flow and checks runs for the derivative as wide-TARGET.
wide-%: wide-src
	$(MAKE) --no-print-directory $* $(WIDE_AS_BUILD)
