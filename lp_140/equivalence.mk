# RELEASE 3.0 EQUIVALENCE

# FUNCTION AGAINST 2.1
# The 3.0 synthesis is compared with the 2.1 RTL with the registers free. The register by register form is
# lp140-rtl-equivalence-paired, which does not close on this design.
LP140_NETLIST     := $(LP140_BUILD)/flow/synth/sittella_rsd.v
LP140_EQUIVALENCE := $(LP140_BUILD)/equivalence

LP140_EQUIVALENCE_TARGETS := lp140-rtl-equivalence lp140-rtl-equivalence-paired lp140-rtl-equivalence-fault \
                             lp140-rtl-equivalence-gate-fault

.PHONY: $(LP140_EQUIVALENCE_TARGETS)

$(LP140_EQUIVALENCE_TARGETS): EQUIVALENCE_WALL := 300

lp140-rtl-equivalence: lp140-synth eco140-src
	rm -rf $(LP140_EQUIVALENCE)/rtl && mkdir -p $(LP140_EQUIVALENCE)/rtl/in
	cp $(LP140_NETLIST) $(LP140_EQUIVALENCE)/rtl/in/netlist.v
	$(call equivalence-reference-all,sittella_rsd,$(ECO140_RTL_FILES),$(LP140_EQUIVALENCE)/rtl/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(LP140_EQUIVALENCE)/rtl)

# REGISTER BY REGISTER
# Registers are paired by name and each clock gate stands for the enable of the flops behind it. Synthesis builds
# a flop that resets to 1 as a clear flop holding the complement, so the reference gets the same form first.
# Three things keep this check open today, so it ends without an answer (exit 2) and is not an own check:
# - The 2.1 RTL holds x values (the vote queues read past their 9 entries), and the checker takes an x of the
#   reference as don't care only with free registers.
# - 83 register bits of the reference find no partner. Synthesis dropped 77 of them as unused, although logic in
#   the reference still reads them, and the checker could not pair the other 6 (pending rows, FIFO entries and
#   one NMS input bit).
# - The clock gates then count as registers without partner too (173 of them).
lp140-rtl-equivalence-paired: lp140-synth eco140-src
	rm -rf $(LP140_EQUIVALENCE)/paired && mkdir -p $(LP140_EQUIVALENCE)/paired/in
	cp $(LP140_NETLIST) $(LP140_EQUIVALENCE)/paired/in/netlist.v
	$(call equivalence-reference-all,sittella_rsd,$(ECO140_RTL_FILES),$(LP140_EQUIVALENCE)/paired/in/written.v)
	$(PYTHON) scripts/stored_polarity.py $(LP140_EQUIVALENCE)/paired/in/written.v --out $(LP140_EQUIVALENCE)/paired/in/ref.v
	cp $(LP140_EQUIVALENCE)/paired/in/written.v.boxes $(LP140_EQUIVALENCE)/paired/in/ref.v.boxes
	$(call check-equivalence-paired,sittella_rsd,$(LP140_EQUIVALENCE)/paired)

# The 3.0 synthesis must differ from the 2.0 RTL, which lacks the READY interrupt.
lp140-rtl-equivalence-fault: lp140-synth eco-src
	rm -rf $(LP140_EQUIVALENCE)/rtl_fault && mkdir -p $(LP140_EQUIVALENCE)/rtl_fault/in
	cp $(LP140_NETLIST) $(LP140_EQUIVALENCE)/rtl_fault/in/netlist.v
	$(call equivalence-reference-all,sittella_rsd,$(ECO_RTL_FILES),$(LP140_EQUIVALENCE)/rtl_fault/in/ref.v)
	$(call check-difference,sittella_rsd,$(LP140_EQUIVALENCE)/rtl_fault)
	@echo "lp140-rtl-equivalence-fault: the checker told the 3.0 synthesis from the 2.0 RTL, as it must"

# BROKEN CLOCK GATE
# A copy of the 3.0 synthesis with the enable of the register file's gate tied low, so that no write reaches the
# staging set or the interrupt enables. The check against the 2.1 RTL must find the difference.
LP140_BROKEN_GATE := u_axil_regs.u_register_gate.u_cell

lp140-rtl-equivalence-gate-fault: lp140-synth eco140-src
	rm -rf $(LP140_EQUIVALENCE)/gate_fault && mkdir -p $(LP140_EQUIVALENCE)/gate_fault/in
	awk -v gate='$(LP140_BROKEN_GATE) ' -v low="1'b0" 'index($$0, gate) { inside = 1 } inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(" low ")"); inside = 0; count++ } { print } END { exit count != 1 }' \
	  $(LP140_NETLIST) > $(LP140_EQUIVALENCE)/gate_fault/in/netlist.v \
	  || { echo "lp140-rtl-equivalence-gate-fault: no single gate $(LP140_BROKEN_GATE) in the netlist"; exit 1; }
	$(call equivalence-reference-all,sittella_rsd,$(ECO140_RTL_FILES),$(LP140_EQUIVALENCE)/gate_fault/in/ref.v)
	$(call check-difference,sittella_rsd,$(LP140_EQUIVALENCE)/gate_fault)
	@echo "lp140-rtl-equivalence-gate-fault: the checker found the gate tied low, as it must"

# REGISTERS AGAINST 2.1 ON THE WORKLOAD
# Both RTL releases run the workload with a dump of every variable, and every variable of 2.1 must take the same
# values at the same times in 3.0. This stands beside the proof with free registers for the claim that each
# register of 3.0 holds 2.1's value in every cycle; it covers the workload alone. The dumps are deleted once read.
LP140_LOCKSTEP := $(ACTIVITY_BUILD)/lockstep

.PHONY: lp140-register-compare lp140-register-compare-fault

# lockstep-compare SOURCES, RUN: dump the 3.0 workload of SOURCES into RUN and compare it with the 2.1 dump.
define lockstep-compare
	$(call activity-run,$(1),lp_140/design.json,$(2),$(ACTIVITY_DUMP),+activity_vcd=$(abspath $(2))/workload.vcd)
	$(PYTHON) scripts/vcd_compare.py $(LP140_LOCKSTEP)/2_1/workload.vcd $(2)/workload.vcd --names 2.1 3.0 \
	  --list $(2)/differ.txt > $(2)/compare.log 2>&1; echo $$? > $(2)/compare_status; rm -f $(2)/workload.vcd; tail -6 $(2)/compare.log
endef

$(LP140_LOCKSTEP)/2_1/workload.vcd: eco140-src
	$(call activity-run,$(ECO140_SRC),eco_140/design.json,$(LP140_LOCKSTEP)/2_1,$(ACTIVITY_DUMP),+activity_vcd=$(abspath $@))
	@grep -qx "BENCH PASS" $(LP140_LOCKSTEP)/2_1/run.log || { echo "lp140-register-compare: the 2.1 run did not pass"; rm -f $@; exit 1; }

lp140-register-compare: lp140-src $(LP140_LOCKSTEP)/2_1/workload.vcd
	$(call lockstep-compare,$(LP140_SRC),$(LP140_LOCKSTEP)/3_0)
	@grep -qx "BENCH PASS" $(LP140_LOCKSTEP)/3_0/run.log && [ "$$(cat $(LP140_LOCKSTEP)/3_0/compare_status)" = 0 ] \
	  || { echo "lp140-register-compare: FAIL"; exit 1; }

# A copy of 3.0 with one retire buffer gate held closed. The comparison must find the registers behind it.
LP140_LOCKSTEP_FAULT := tests/faults/gates/score_entry_closed.patch

lp140-register-compare-fault: lp140-src $(LP140_LOCKSTEP)/2_1/workload.vcd
	rm -rf $(LP140_LOCKSTEP)/fault && mkdir -p $(LP140_LOCKSTEP)/fault
	cp -r $(LP140_SRC) $(LP140_LOCKSTEP)/fault/src
	patch -d $(LP140_LOCKSTEP)/fault/src -p1 --no-backup-if-mismatch --forward -s < $(LP140_LOCKSTEP_FAULT)
	$(call lockstep-compare,$(LP140_LOCKSTEP)/fault/src,$(LP140_LOCKSTEP)/fault/run)
	@grep -qx "sittella_rsd_tb.dut.u_score_path.buffer_data\[4\]\[1\]" $(LP140_LOCKSTEP)/fault/run/differ.txt \
	  || { echo "lp140-register-compare-fault: the comparison did not find the closed gate's registers"; exit 1; }
	@echo "lp140-register-compare-fault: the comparison found the registers behind the closed gate, as it must"
