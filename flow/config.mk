# DESIGN
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME     = sittella_rsd
export DESIGN_NICKNAME = sittella_rsd
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 4

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# The clock gates come from the RTL's wrapper, so the stock bar on sg13g2_slgcp_1 is lifted.
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# CONSTRAINTS
# The functional SDC holds scan_mode and scan_en low unless this is set, so the flow alone times them free.
export FLOW_SCAN_FREE = 1

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/sittella_rsd.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTIL      = 52
export FLOORPLAN_RATIO     = 1.4
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 10 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY           = 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS             = core_clk 7 cfg_clk 1
export SCAN_ASYNC_INPUTS       = core_rst_n cfg_rst_n

# CLOCK TREE AND REPAIR
# Liberty's fanout limit of 8 binds the leaves. The router chooses its own buffer distance, since a forced
# 100 um strung 20 to 30 buffers along each path. The skew bound keeps the SRAMs at the flops' latency,
# where an unbounded tree clocks them 0.7 ns early from a shorter branch of their own.
export CTS_CLUSTER_SIZE       = 8
export CTS_MAX_SKEW           = 0.15
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)

# Repair after the tree waits for the constraints to be read again with the tree's latencies.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC               = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 0.1

# GLOBAL ROUTE
# Antennas are repaired and the rows filled in the hook, after the router's own timing repair.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# FINISHING
# Decap cells break rule M1.b, so fill uses the plain fill cells alone. The global route stage drops
# FILL_CELLS, so its hook gets them under a name of their own.
export FILL_CELLS       = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ROUTE_FILL_CELLS = $(FILL_CELLS)
