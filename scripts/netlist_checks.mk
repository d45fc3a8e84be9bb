# NETLIST CHECKS
# Both checks read the routed netlist of the hand-off views and do not rebuild it.
PYTHON           ?= python3
PDK_ROOT         ?= /opt/pdk
NETCHECK_DIR     := build/netcheck
NETCHECK_NETLIST ?= build/views/sittella_rsd.v
SCAN_STITCH_LOG  ?= build/flow/orfs/logs/ihp-sg13g2/sittella_rsd/base/3_3_place_gp.log
SCAN_SIM_SEED    ?= 1

# The kit's models are read where they lie. The SRAMs run as the kit's functional model.
NETCHECK_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETCHECK_SRAMS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETCHECK_MODELS = $(NETCHECK_CELLS)/sg13g2_stdcell.v $(NETCHECK_CELLS)/sg13g2_udp.v \
                  $(NETCHECK_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(NETCHECK_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(NETCHECK_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# netcheck-verdict NAME, LOG, STATUS, START: lists the run's results. Only a clean exit with the closing line
# "N passed, 0 failed" passes, so a crash, a time-out or a missing model fails.
define netcheck-verdict
grep -hE "^PASS|FAIL" $(2); \
closing=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(2)); \
[ -n "$$closing" ] || tail -20 $(2); \
echo "$(1): $${closing:-no closing line}, exit $(3), $$(( $$(date +%s) - $(4) )) s"; \
[ $(3) -eq 0 ] && echo "$$closing" | grep -q " 0 failed$$"
endef

# scan-shift NETLIST, DIR: shifts through every chain against the stitched lengths.
define scan-shift
test -f $(1) || { echo "scan-sim: no netlist $(1) (make views)"; exit 1; }; \
mkdir -p $(2); \
$(PYTHON) scripts/scan_shift/chains.py --netlist $(1) --stitch-log $(SCAN_STITCH_LOG) --out $(2)/lengths.args || exit 1; \
start=$$(date +%s); \
$(call run-netlist-simulation,scan_shift_tb,scripts/scan_shift/scan_shift_tb.sv $(1) $(NETCHECK_MODELS),\
  $$(cat $(2)/lengths.args) +seed=$(SCAN_SIM_SEED),$(2)/scan_sim.log); \
status=$$?; $(call netcheck-verdict,scan-sim,$(2)/scan_sim.log,$$status,$$start)
endef

# reset-check NETLIST, DIR: four-state run from X through both resets and each reset alone.
define reset-check
test -f $(1) || { echo "xcheck: no netlist $(1) (make views)"; exit 1; }; \
mkdir -p $(2); \
start=$$(date +%s); \
$(call run-netlist-simulation,xcheck_tb,scripts/xcheck/xcheck_tb.sv $(1) $(NETCHECK_MODELS),,\
  $(2)/xcheck.log); \
status=$$?; $(call netcheck-verdict,xcheck,$(2)/xcheck.log,$$status,$$start)
endef

.PHONY: scan-sim xcheck scan-sim-fault scan-sim-gate-fault xcheck-fault

scan-sim:
	@$(call scan-shift,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/scan)

xcheck:
	@$(call reset-check,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/xcheck)

# BAD INPUTS
# Each check must fail on a copy of the netlist with one fault, made in the build folder.
scan-sim-fault:
	$(PYTHON) tests/faults/netlist/swap_chain_links.py --netlist $(NETCHECK_NETLIST) \
	  --out $(NETCHECK_DIR)/faults/swapped_links.v
	@if ( $(call scan-shift,$(NETCHECK_DIR)/faults/swapped_links.v,$(NETCHECK_DIR)/scan_fault) ); then \
	  echo "scan-sim-fault: the check passed a chain with two links swapped"; exit 1; \
	else \
	  echo "scan-sim-fault: the check failed on a chain with two links swapped, as it must"; \
	fi

# A clock gate whose test enable is held low passes no shift edge to its registers unless its functional
# enable happens to be high, which the testbench of the design, at its ports, cannot see.
scan-sim-gate-fault:
	$(PYTHON) tests/faults/netlist/tie_gate_test_enable.py --netlist $(NETCHECK_NETLIST) \
	  --out $(NETCHECK_DIR)/faults/tied_gate.v
	@if ( $(call scan-shift,$(NETCHECK_DIR)/faults/tied_gate.v,$(NETCHECK_DIR)/scan_gate_fault) ); then \
	  echo "scan-sim-gate-fault: the check passed a clock gate with its test enable tied low"; exit 1; \
	else \
	  echo "scan-sim-gate-fault: the check failed on a clock gate with its test enable tied low, as it must"; \
	fi

xcheck-fault:
	$(PYTHON) tests/faults/netlist/open_reset.py --netlist $(NETCHECK_NETLIST) \
	  --out $(NETCHECK_DIR)/faults/open_reset.v
	@if ( $(call reset-check,$(NETCHECK_DIR)/faults/open_reset.v,$(NETCHECK_DIR)/xcheck_fault) ); then \
	  echo "xcheck-fault: the check passed a flop with its reset pin open"; exit 1; \
	else \
	  echo "xcheck-fault: the check failed on a flop with its reset pin open, as it must"; \
	fi

# PLACED-NETLIST EQUIVALENCE
# The checker must report a difference, not merely fail, on the netlist of placed-equivalence with two bits of
# s_axil_rdata swapped. The target reads that netlist and does not rebuild it.
EQUIVALENCE_FAULT_SOURCE ?= build/flow/equivalence/in
EQUIVALENCE_FAULT_DIR    ?= $(NETCHECK_DIR)/equivalence_fault
EQUIVALENCE_FAULT_ARGS   ?=

.PHONY: placed-equivalence-fault

placed-equivalence-fault:
	@test -f $(EQUIVALENCE_FAULT_SOURCE)/netlist.v -a -f $(EQUIVALENCE_FAULT_SOURCE)/ref.v || \
	  { echo "placed-equivalence-fault: no netlist or reference in $(EQUIVALENCE_FAULT_SOURCE) (make placed-equivalence)"; exit 1; }
	rm -rf $(EQUIVALENCE_FAULT_DIR)
	mkdir -p $(EQUIVALENCE_FAULT_DIR)/in
	cp $(EQUIVALENCE_FAULT_SOURCE)/ref.v $(EQUIVALENCE_FAULT_SOURCE)/ref.v.boxes $(EQUIVALENCE_FAULT_DIR)/in/
	$(PYTHON) tests/faults/netlist/swap_output_bits.py --netlist $(EQUIVALENCE_FAULT_SOURCE)/netlist.v \
	  --out $(EQUIVALENCE_FAULT_DIR)/in/netlist.v $(EQUIVALENCE_FAULT_ARGS)
	$(call check-difference,sittella_rsd,$(EQUIVALENCE_FAULT_DIR))
	@echo "placed-equivalence-fault: the checker found the two swapped bits of s_axil_rdata, as it must"
