# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The router runs the layout flow in place of OpenROAD, so the flow gets it as its executable.
PNR_EXE := $(LAYPNR)

# The tree builder builds a latency set on a clock pin before the tree as skew (the 140 MHz grade's SRAM
# clock schedule). Without the option the latency would only be timed, never built.
export CTS_SCHEDULE_ARGS := -latency_as_skew

# Incremental place and route of an ECO.
ECO_HOOKS := tools/eco_hooks.tcl

# SYNTHESIS
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 4

# run-synthesis TOP, FILES, SDC, NETLIST, LOG: the Liberty and LEF lists come from flow/flow.mk.
define run-synthesis
	mkdir -p $(dir $(4)) $(dir $(5))
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_NETLIST='$(4)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_LIBS='$(SYNTH_LIB_FILES)' \
	SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_LEFS='$(SYNTH_LEF_FILES)' \
	$(GATESYN) $(SYNTH_SCRIPT) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
endef

# cell-counts NETLIST, TOP, OUT: count and area of every cell of the netlist.
define cell-counts
	mkdir -p $(dir $(3))
	$(GATESYN) counts $(addprefix --lib ,$(SYNTH_LIB_FILES)) --top $(2) -o $(3) $(1)
endef

# EQUIVALENCE
# equivalence-reference TOP, FILES, PORT, OUT: the RTL as the checker's reference, without a port that the
# netlist lacks. The findings list the x values of the RTL, which is why the job takes them as don't care.
define equivalence-reference
	mkdir -p $(dir $(4))
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --remove-port $(3) --findings $(4).findings -o $(4) $(2) \
	  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# equivalence-reference-all TOP, FILES, OUT: the RTL as the checker's reference with every port, for a
# synthesized netlist, which keeps the scan outputs that the RTL ties low.
define equivalence-reference-all
	mkdir -p $(dir $(3))
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --findings $(3).findings -o $(3) $(2) \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# equivalence-job TOP, DIR, TEMPLATE: DIR/job.yaml from TEMPLATE (tools/equivalence.yaml if none is given), with
# both clocks listed, scan_en held at 0 and the rule on clock and reset pulses off. EQUIVALENCE_WALL, where set,
# takes the place of the template's wall budget in seconds.
EQUIVALENCE_WALL ?=

define equivalence-job
	libs=$$(printf "'%s', " $(SYNTH_LIB_FILES) | sed 's/, $$//'); \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$$libs|" $(if $(EQUIVALENCE_WALL),-e "s|^budget_wall_s: .*|budget_wall_s: $(EQUIVALENCE_WALL)|") \
	  $(or $(3),tools/equivalence.yaml) > $(2)/job.yaml
endef

# check-equivalence TOP, DIR: proves DIR/in/netlist.v equal to DIR/in/ref.v. The checker refuses a path through a
# symbolic link and inputs in its own folder, so it runs in the real folder with its inputs one below. Only exit 0
# is a pass; 2 is no answer.
define check-equivalence
	$(call equivalence-job,$(1),$(2))
	cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|error" run.log | tail -3; echo "equivalence check: exit $$status"; exit $$status; }
endef

# check-equivalence-paired TOP, DIR: as check-equivalence with tools/equivalence_paired.yaml, registers paired one to
# one by name and every library clock gate read as the enable of the flops behind it. Copies of a gate may stand
# for one gate of the reference (cloned_gates). The checker refuses golden_x: dont_care with paired registers, so an
# x of the reference has to match whatever value it takes. The last lines of the diagnosis go to the terminal.
define check-equivalence-paired
	$(call equivalence-job,$(1),$(2),tools/equivalence_paired.yaml)
	cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "diagnosis: (registers without|[0-9]+ registers)|Verdict|error" run.log | tail -6; \
	  echo "equivalence check: exit $$status"; exit $$status; }
endef

# check-difference TOP, DIR: the same job on a broken copy in DIR/in. It passes only when the checker finds a
# difference, which is exit 1 with the verdict NOT-EQUIVALENT in report.json. A proof, no answer (exit 2), a
# refused input or a missing report fails.
define check-difference
	$(call equivalence-job,$(1),$(2))
	cd $$(realpath $(2)) && { rm -f run.log report.json; $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Found difference|Verdict|error" run.log | tail -3; \
	  verdict=$$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null); \
	  echo "equivalence check: exit $$status, verdict $${verdict:-missing}"; \
	  [ $$status -eq 1 ] && [ "$$verdict" = NOT-EQUIVALENT ]; }
endef


# SIMULATION OF THE NETLIST
# run-netlist-simulation TOP, FILES, PLUSARGS, LOG: one command line, four states from X, the kit's functional
# models (FUNCTIONAL) and no specify blocks, so every cell switches in zero time. The simulator exits 1 on
# $error or $fatal, and a run past the time-out ends with 124.
NETLIST_SIM_TIMEOUT ?= 900
run-netlist-simulation = timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim -nospecify +define+FUNCTIONAL --top $(1) $(2) $(3) > $(4) 2>&1

# run-simulation TOP, FILES, DIR, PLUSARGS: an RTL unit bench in four states. The closing line of the
# bench and the exit status (1 on $error, $fatal or a failed assertion) decide the result.
RTL_SIM_TIMEOUT ?= 600
define run-simulation
	mkdir -p $(3)
	timeout $(RTL_SIM_TIMEOUT) $(POPPY) sim --top $(1) $(2) $(4) > $(3)/run.log 2>&1; status=$$?; \
	  tail -3 $(3)/run.log; exit $$status
endef

# run-workload-simulation TOP, FILELIST, DIR, PLUSARGS: the locked testbench on RTL with four threads, in DIR/run.log,
# with the exit status in DIR/exit_status and the wall time in DIR/seconds. Registers start at zero, because in
# four states the RTL's assertions fire on the unknown values of the first edges, before the reset has acted.
# A dump also takes the memories.
WORKLOAD_SIM_TIMEOUT ?= 900
define run-workload-simulation
	mkdir -p $(3)
	rm -f $(3)/run.log $(3)/exit_status $(3)/seconds
	start=$$(date +%s); \
	timeout $(WORKLOAD_SIM_TIMEOUT) $(POPPY) sim -f $(2) --top $(1) --threads 4 --x-initial 0 +vcd_arrays $(4) \
	  > $(3)/run.log 2>&1; echo $$? > $(3)/exit_status; echo $$(( $$(date +%s) - start )) > $(3)/seconds
endef

# DIFFERENCE OF TWO SYNTHESES
# eco-difference OLD, NEW, DIR, POINTS: registers paired by name, and the report's failing points and unpaired
# registers listed in POINTS. The checker must find a difference (exit 1).
define eco-difference
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/old.v
	cp $(2) $(3)/in/new.v
	cd $$(realpath $(3)) && { $(EQCHECK) in/old.v in/new.v --top $(TOP) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --paired \
	  --clock core_clk --clock cfg_clk --report report.json --log checker.log --threads 4 --wall 900 > run.log 2>&1; \
	  status=$$?; grep -E "EQUIVALENT|first difference" run.log; [ $$status -eq 1 ] || { echo "eco-difference: exit $$status"; exit 1; }; }
	$(PYTHON) tools/difference_points.py $(3)/report.json --out $(4)
endef

# spare-patch NEW, LAYOUT, DIR, DEF: the change between the two netlists, mapped by synthesis onto the layout's free
# spare types, as DIR/patch.json and DIR/patch.tcl. The script's exit status goes to DIR/exit_status, 3 for a
# change that the spares can't take.
define spare-patch
	rm -rf $(3) && mkdir -p $(3)
	$(PYTHON) eco_140/spare_patch.py --new $(1) --layout $(2) $(addprefix --liberty ,$(SYNTH_LIB_FILES)) \
	  --scan-twin sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 --def $(4) --synthesize "$(GATESYN) $(abspath tools/synth_patch.tcl)" --out $(3) > $(3)/spare_patch.log 2>&1; \
	  echo $$? > $(3)/exit_status; cat $(3)/spare_patch.log
endef
