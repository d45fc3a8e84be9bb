include $(dir $(DESIGN_CONFIG))../lp_140/config.mk

# The spares, clock tree hooks and cfg_clk balance are those of 3.0.
GRADE_DIR := $(abspath $(dir $(DESIGN_CONFIG))../lp_140)
WIDE_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))

# DESIGN
export CORE_PERIOD         = 8.51
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(FLOW_BUILD)/synth/sittella_rsd.v
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# FLOORPLAN
# The outline is fixed at the RTL freeze. The frozen netlist's 601,430 um2 of cells and 1,886,304 um2 of SRAMs fill
# 52% of the core by the rule of release 1.0 (1.4:1, margins of 21 sites and 3 rows), as flow/outline.tcl computed it.
export PRE_FLOORPLAN_TCL =
export DIE_AREA          = 0 0 2614.080 1867.320
export CORE_AREA         = 10.080 11.340 2604.000 1855.980

# Two arrangements of the 385 um banks. Columns keeps the two macro columns of 3.0, three banks and a line
# store each, about a 1.2 mm spine between them. Rows puts three banks along the north edge and three along
# the south edge, all facing a logic band across the middle of the die, with the luma lines at its west end
# and the score lines at its east end. The south row leaves a gap for the south pins between r5 odd and r7 odd.
WIDE_ARRANGEMENT ?= rows

ifeq ($(WIDE_ARRANGEMENT),columns)
export MACRO_COLUMNS =
export PIN_CHANNELS  =
endif

ifeq ($(WIDE_ARRANGEMENT),rows)
export MACRO_PLACEMENT_TCL = $(WIDE_DIR)/floorplan.tcl
export MACRO_ROWS   = north {*bank_r3_even* *bank_r5_even* *bank_r7_even*} \
                      south {*bank_r3_odd* *bank_r5_odd* gap *bank_r7_odd*} \
                      west {*luma_lines*} east {*score_lines*}
export PIN_CHANNELS = *bank_r3_odd* *luma_lines* *bank_r7_odd* *score_lines* *bank_r5_odd* *bank_r7_odd*
endif
