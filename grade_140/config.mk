# RELEASE 2.0, 140 MHZ
# The release 1.0 settings, with the patched RTL's netlist, the 1.0 outline, spare cells and the SRAM clock
# schedule.
include $(dir $(DESIGN_CONFIG))../flow/config.mk
GRADE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

# DESIGN
export CORE_PERIOD         = 7.14
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade_140/flow/synth/sittella_rsd.v

# FLOORPLAN
# The die and core of release 1.0, so that the block takes the same place in the chip.
export PRE_FLOORPLAN_TCL =
export DIE_AREA          = 0 0 2151.360 1534.680
export CORE_AREA         = 10.080 11.340 2141.280 1523.340

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/global_place.tcl

# CLOCK TREE
# The SRAM clock pins lead the registers by SRAM_CLOCK_ADVANCE at slow. CTS_SCHEDULE_ARGS lets the tree
# builder build a latency set on a pin.
export SRAM_CLOCK_ADVANCE = 0.9
export PRE_CTS_TCL        = $(GRADE_DIR)/pre_cts.tcl
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) $(CTS_SCHEDULE_ARGS)
