# RELEASE 4.0, COMPACT OUTLINE AT 140 MHZ
# The release 3.0 settings with the 4.0 netlist on an outline of at most 80% of 3.0's, in one of the
# macro arrangements below.
include $(dir $(DESIGN_CONFIG))../lp_140/config.mk

# The placement and clock tree hooks are those of 3.0.
GRADE_DIR := $(abspath $(dir $(DESIGN_CONFIG))../lp_140)

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(FLOW_BUILD)/synth/sittella_rsd.v

# FLOORPLAN
# Each arrangement keeps the two macro columns and 3.0's margins of 21 sites and 3 rows. The die of
# columns and flow is 3918 sites by 361 rows of core (1.370:1), that of ratio 3968 sites by 357 rows at the
# 1.4:1 of the earlier releases, and that of wide 4229 sites by 333 rows (1.600:1).
COMPACT_ARRANGEMENT ?= columns

ifeq ($(COMPACT_ARRANGEMENT),columns)
export DIE_AREA      = 0 0 1900.800 1387.260
export CORE_AREA     = 10.080 11.340 1890.720 1375.920
export MACRO_COLUMNS =
export PIN_CHANNELS  =
endif

# The score line store moves to the top of the east column, below the keep-out, so that the NMS and the
# candidate list sit at the northeast end of the data flow, and the candidate pins follow it.
ifeq ($(COMPACT_ARRANGEMENT),flow)
export DIE_AREA      = 0 0 1900.800 1387.260
export CORE_AREA     = 10.080 11.340 1890.720 1375.920
export MACRO_COLUMNS = west {*bank_r3_even* R0 *bank_r5_even* MX *bank_r7_even* R0 *luma_lines* MX} \
                       east {*score_lines* R0 *bank_r3_odd* MX *bank_r5_odd* R0 *bank_r7_odd* MX}
export PIN_CHANNELS  = *luma_lines* *bank_r7_even* *bank_r3_odd* *score_lines* *luma_lines* *score_lines*
endif

ifeq ($(COMPACT_ARRANGEMENT),ratio)
export DIE_AREA      = 0 0 1924.800 1372.140
export CORE_AREA     = 10.080 11.340 1914.720 1360.800
export MACRO_COLUMNS =
export PIN_CHANNELS  =
endif

ifeq ($(COMPACT_ARRANGEMENT),wide)
export DIE_AREA      = 0 0 2050.080 1281.420
export CORE_AREA     = 10.080 11.340 2040.000 1270.080
export MACRO_COLUMNS =
export PIN_CHANNELS  =
endif
