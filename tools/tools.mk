# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The router runs the layout flow in place of OpenROAD, so the flow gets it as its executable.
PNR_EXE := $(LAYPNR)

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
