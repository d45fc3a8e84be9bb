# POWER REPORTS OF RELEASES 2.0 AND 3.0
# The tables read a sign-off power run (by default the full runs of make signoff) and the layout's netlist, with
# the load share of each register group from the 2.1 workload. Idle and blanking power come from short
# simulations of the routed netlist, timed on a typical extraction of the final DEF. Nothing is rebuilt.

POWER_RUNS   := build/power_runs
POWER_CASE   := tests/cases/workload
POWER_PERIOD := 7.14
POWER_WINDOW ?= 4000
POWER_LINES  ?= 16
POWER_SCORE_THRESHOLD ?= 8

GRADE_POWER_SIGNOFF ?= build/signoff/$(TOP)_140/power
LP140_POWER_SIGNOFF ?= build/signoff/$(TOP)_140_lp/power
POWER_LOAD_SHARE    ?= build/activity/load_share_2_1.tsv

POWER_LEFS = $(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: grade-power-table lp140-power-table grade-idle-power lp140-idle-power grade-power-check

# power-table SIGNOFF_POWER, NETLIST, OUT, TITLE
define power-table
	@test -f $(1)/instances.tsv || { echo "power-table: no $(1)/instances.tsv (sign-off power run)"; exit 1; }
	@test -f $(2) || { echo "power-table: no netlist $(2)"; exit 1; }
	$(PYTHON) scripts/power_table.py --instances $(1)/instances.tsv --netlist $(2) \
	  --activity $(1)/../activity/activity.tcl --report $(1)/../report.json --case-meta $(POWER_CASE)/meta.txt \
	  --core-period $(POWER_PERIOD) --load-share $(POWER_LOAD_SHARE) --title "$(4)" --out $(3) > /dev/null
	@echo "power-table: $(3)/power_table.rst and $(3)/register_groups.tsv"
endef

# power-run RUN, NAME, NETLIST, ACTIVITY: report_power of one activity, either VCD=FILE or ACTIVITY=FILE.
define power-run
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(abspath $(3)) POWER_SPEF=$(abspath $(1))/typical.spef \
	  POWER_CORE_PERIOD=$(POWER_PERIOD) POWER_INSTANCES=$(abspath $(1))/$(2)_instances.tsv $(4) \
	  openroad -no_splash -threads 1 -exit tests/power/power.tcl > $(1)/$(2)_power.log 2>&1 || { tail -20 $(1)/$(2)_power.log; exit 1; }
endef

# power-summary RUN, NAME, OUT: the testbench's window lines and the power groups.
define power-summary
	{ grep -hE "^(CLOCKS|CLEARING|FRAME|RECORDS|LAST RECORD|WINDOW)" $(1)/$(2)_sim.log; echo; \
	  awk '/^Group/ { on = 1 } on { print } /^Total/ { getline; print; on = 0 }' $(1)/$(2)_power.log; \
	  grep "^core_clk activity" $(1)/$(2)_power.log; } > $(3)/$(2).txt
	cat $(3)/$(2).txt
endef

# idle-power LAYOUT, RUN, OUT: extraction at nominal capacitance, both simulations with a VCD of the
# window, and the power of each window with tables of where it goes.
define idle-power
	@test -f $(1)/views/sittella_rsd.v -a -f $(1)/flow/sittella_rsd.final.def || \
	  { echo "idle-power: no netlist or final DEF under $(1) (make its views)"; exit 1; }
	@mkdir -p $(2) $(3)
	EXTRACT_DEF=$(abspath $(1))/flow/sittella_rsd.final.def EXTRACT_SPEF=$(abspath $(2))/typical.spef \
	  EXTRACT_LEFS="$(POWER_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_splash -threads 4 -exit tests/power/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
	for mode in idle blanking; do \
	  $(call run-netlist-simulation,power_tb,tests/power/power_tb.sv $(1)/views/sittella_rsd.v $(NETCHECK_MODELS),\
	    +mode=$$mode +vcd=$(abspath $(2))/$$mode.vcd +core_period=$(POWER_PERIOD) +window=$(POWER_WINDOW) \
	    +lines=$(POWER_LINES) +score_threshold=$(POWER_SCORE_THRESHOLD) +pixels=$(POWER_CASE)/pixels.hex,$(2)/$${mode}_sim.log) \
	    || { tail -20 $(2)/$${mode}_sim.log; exit 1; }; \
	done
	$(call power-run,$(2),idle,$(1)/views/sittella_rsd.v,POWER_VCD=$(abspath $(2))/idle.vcd POWER_VCD_SCOPE=power_tb/dut)
	$(call power-run,$(2),blanking,$(1)/views/sittella_rsd.v,POWER_VCD=$(abspath $(2))/blanking.vcd POWER_VCD_SCOPE=power_tb/dut)
	rm -f $(2)/idle.vcd $(2)/blanking.vcd
	$(call power-summary,$(2),idle,$(3))
	$(call power-summary,$(2),blanking,$(3))
	for mode in idle blanking; do \
	  $(PYTHON) scripts/power_table.py --instances $(2)/$${mode}_instances.tsv --netlist $(1)/views/sittella_rsd.v \
	    --title "the $$mode window" --out $(3)/$$mode > /dev/null || exit 1; \
	done
endef

grade-power-table: $(POWER_LOAD_SHARE)
	$(call power-table,$(GRADE_POWER_SIGNOFF),$(GRADE_BUILD)/views/sittella_rsd.v,$(GRADE_BUILD)/reports/power,release 2.0)

lp140-power-table: $(POWER_LOAD_SHARE)
	$(call power-table,$(LP140_POWER_SIGNOFF),$(LP140_BUILD)/views/sittella_rsd.v,$(LP140_BUILD)/reports/power,release 3.0)

grade-idle-power:
	$(call idle-power,$(GRADE_BUILD),$(POWER_RUNS)/grade_140,$(GRADE_BUILD)/reports/power)

lp140-idle-power:
	$(call idle-power,$(LP140_BUILD),$(POWER_RUNS)/lp_140,$(LP140_BUILD)/reports/power)

# The power script with the workload's own activity, to be held against the sign-off run's figures.
grade-power-check:
	@test -f $(POWER_RUNS)/grade_140/typical.spef || { echo "grade-power-check: make grade-idle-power first"; exit 1; }
	$(call power-run,$(POWER_RUNS)/grade_140,workload,$(GRADE_BUILD)/views/sittella_rsd.v,\
	  POWER_ACTIVITY=$(abspath $(GRADE_POWER_SIGNOFF))/../activity/activity.tcl)
	{ awk '/^Group/ { on = 1 } on { print } /^Total/ { getline; print; on = 0 }' $(POWER_RUNS)/grade_140/workload_power.log; \
	  echo "sign-off figures:"; \
	  grep -E '^  "(power|clock_power|sequential_power|combinational_power|macro_power)_mw"' $(GRADE_POWER_SIGNOFF)/../report.json; } \
	  > $(GRADE_BUILD)/reports/power/workload_check.txt
	cat $(GRADE_BUILD)/reports/power/workload_check.txt

# Release 2.0 against 3.0, from both tables. The entries that 3.0 gates one by one are registers of their own in
# generate blocks, and are compared under the names of the 2.0 arrays that they make up.
LP140_GROUP_RENAMES := \.g_buffer\[\d+\]\.g_entry\[\d+\]\.data$$=.buffer_data \
                       \.g_buffer\[\d+\]\.g_entry\[\d+\]\.g_info\.info$$=.buffer_info \
                       \.g_line_queue\[\d+\]\.data$$=.line_queue \.g_entry\[\d+\]\.data$$=.entries

.PHONY: lp140-power-compare

lp140-power-compare:
	$(PYTHON) scripts/power_compare.py $(GRADE_BUILD)/reports/power $(LP140_BUILD)/reports/power --names 2.0 3.0 \
	  $(foreach rule,$(LP140_GROUP_RENAMES),--rename '$(rule)') --out $(LP140_BUILD)/reports/power/compare_2_0.rst

$(POWER_LOAD_SHARE):
	$(MAKE) --no-print-directory eco140-load-share
