# CLOCK GATE AND REGISTER ACTIVITY
# The workload run of the locked testbench, with counters bound into every clock_gate instance from
# tests/power/. The 2.1 run also gives the load share of every register group, and the 3.0 run is held to
# the open shares allowed in lp_140/gate_budget.tsv.

ACTIVITY_BUILD  := build/activity
ACTIVITY_MODELS  = $(NETCHECK_MODELS)
ACTIVITY_BENCH  := tests/power/gate_activity.sv
ACTIVITY_DUMP   := tests/power/register_dump.sv
ACTIVITY_BUDGET := lp_140/gate_budget.tsv

# activity-files ROOT, DESIGN, OUT, BENCH: the file list of design.json DESIGN with its sources taken from ROOT, the
# kit's models, and the bench-side files BENCH.
define activity-files
	mkdir -p $(dir $(3))
	{ echo +define+FUNCTIONAL; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    print("\n".join(design["files"] + ["+incdir+" + folder for folder in bench["inc"]] + bench["files"]))' $(2) \
	    | sed -E 's#build/[^/]+/src#$(1)#'; \
	  for file in $(ACTIVITY_MODELS) $(4); do echo $$file; done; } > $(3)
endef

# activity-run ROOT, DESIGN, DIR, BENCH, PLUSARGS: the workload on the sources in ROOT, with their cases, at the
# period of the first clock of DESIGN.
activity-period = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

define activity-run
	$(call activity-files,$(1),$(2),$(3)/files.f,$(4))
	$(call run-workload-simulation,sittella_rsd_tb,$(3)/files.f,$(3),+test=workload +cases=$(1)/tests/cases +period_ns=$(call activity-period,$(2)) $(5))
	@echo "workload run in $(3): exit $$(cat $(3)/exit_status), $$(cat $(3)/seconds) s"
	@grep -E "^(FIGURE|BENCH|ERROR)" $(3)/run.log | head -5 || true
endef

.PHONY: eco140-gate-activity eco140-load-share lp140-gate-activity lp140-gate-activity-fault

# RELEASE 2.1
eco140-gate-activity: eco140-src
	$(call activity-run,$(ECO140_SRC),eco_140/design.json,$(ACTIVITY_BUILD)/eco_140,$(ACTIVITY_BENCH))
	$(PYTHON) scripts/gate_activity.py $(ACTIVITY_BUILD)/eco_140

# The register groups and their flops are those of the 2.1 synthesis. The gate counters are left out of this run,
# because the dump would take them too. The dump is deleted once it has been read.
ACTIVITY_VCD := $(ACTIVITY_BUILD)/eco_140_dump/workload.vcd

eco140-load-share: eco140-src eco140-synth
	$(call activity-run,$(ECO140_SRC),eco_140/design.json,$(ACTIVITY_BUILD)/eco_140_dump,$(ACTIVITY_DUMP),+activity_vcd=$(ACTIVITY_VCD))
	@grep -qx "BENCH PASS" $(ACTIVITY_BUILD)/eco_140_dump/run.log && [ "$$(cat $(ACTIVITY_BUILD)/eco_140_dump/exit_status)" = 0 ] \
	  || { echo "eco140-load-share: the workload run did not pass"; exit 1; }
	$(PYTHON) scripts/load_share.py --netlist $(ECO140_NETLIST) --vcd $(ACTIVITY_VCD) \
	  --out $(ACTIVITY_BUILD)/load_share_2_1.tsv
	rm -f $(ACTIVITY_VCD)

# RELEASE 3.0
lp140-gate-activity: lp140-gate-activity-run
	$(PYTHON) scripts/gate_activity.py $(ACTIVITY_BUILD)/lp_140 --budget $(ACTIVITY_BUDGET)

.PHONY: lp140-gate-activity-run

lp140-gate-activity-run: lp140-src
	$(call activity-run,$(LP140_SRC),lp_140/design.json,$(ACTIVITY_BUILD)/lp_140,$(ACTIVITY_BENCH))

# A copy of the 3.0 sources with one gate's enable held high. The target passes only when the check fails on
# that gate's open share.
ACTIVITY_FAULT       := $(ACTIVITY_BUILD)/fault
ACTIVITY_FAULT_PATCH := tests/faults/gates/score_entry_open.patch
ACTIVITY_FAULT_GATE  := u_score_path.g_buffer[4].g_entry[1].u_entry_gate

lp140-gate-activity-fault: lp140-src
	rm -rf $(ACTIVITY_FAULT) && mkdir -p $(ACTIVITY_FAULT)
	cp -r $(LP140_SRC) $(ACTIVITY_FAULT)/src
	patch -d $(ACTIVITY_FAULT)/src -p1 --no-backup-if-mismatch --forward -s < $(ACTIVITY_FAULT_PATCH)
	$(call activity-run,$(ACTIVITY_FAULT)/src,lp_140/design.json,$(ACTIVITY_FAULT),$(ACTIVITY_BENCH))
	$(PYTHON) scripts/gate_activity.py $(ACTIVITY_FAULT) --budget $(ACTIVITY_BUDGET) \
	  --expect-fail '$(ACTIVITY_FAULT_GATE)'

# The table of allowed open shares, written from the 3.0 workload run by the plan's rule. Run it only when the
# plan changes a gate, and commit the table with the change.
.PHONY: lp140-gate-budget

lp140-gate-budget: lp140-gate-activity-run
	$(PYTHON) scripts/gate_activity.py $(ACTIVITY_BUILD)/lp_140
	$(PYTHON) scripts/gate_budget.py $(ACTIVITY_BUILD)/lp_140/gates.tsv --out $(ACTIVITY_BUDGET)
