# RELEASE 3.0 EQUIVALENCE

# FUNCTION AGAINST 2.1
# The 3.0 synthesis is compared with the 2.1 RTL register by register, each clock gate read as the enable of
# the registers behind it.
LP140_NETLIST     := $(LP140_BUILD)/flow/synth/sittella_rsd.v
LP140_EQUIVALENCE := $(LP140_BUILD)/equivalence

.PHONY: lp140-rtl-equivalence

lp140-rtl-equivalence: lp140-synth eco140-src
	rm -rf $(LP140_EQUIVALENCE)/rtl && mkdir -p $(LP140_EQUIVALENCE)/rtl/in
	cp $(LP140_NETLIST) $(LP140_EQUIVALENCE)/rtl/in/netlist.v
	$(call equivalence-reference-all,sittella_rsd,$(ECO140_RTL_FILES),$(LP140_EQUIVALENCE)/rtl/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(LP140_EQUIVALENCE)/rtl)

# The 3.0 synthesis must differ from the 2.0 RTL, which lacks the READY interrupt.
.PHONY: lp140-rtl-equivalence-fault

lp140-rtl-equivalence-fault: lp140-synth eco-src
	rm -rf $(LP140_EQUIVALENCE)/rtl_fault && mkdir -p $(LP140_EQUIVALENCE)/rtl_fault/in
	cp $(LP140_NETLIST) $(LP140_EQUIVALENCE)/rtl_fault/in/netlist.v
	$(call equivalence-reference-all,sittella_rsd,$(ECO_RTL_FILES),$(LP140_EQUIVALENCE)/rtl_fault/in/ref.v)
	$(call check-difference,sittella_rsd,$(LP140_EQUIVALENCE)/rtl_fault)
	@echo "lp140-rtl-equivalence-fault: the checker told the 3.0 synthesis from the 2.0 RTL, as it must"
