# RELEASE 3.0, POWER AT 140 MHZ
# The release 2.0 settings with the 3.0 netlist, a spare set for the register block and a cfg_clk tree
# balanced on the routed extraction.
include $(dir $(DESIGN_CONFIG))../grade_140/config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lp_140/flow/synth/sittella_rsd.v
