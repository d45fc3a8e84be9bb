# LAYOUT FLOW
# Each stage is redone when the content of its inputs changes. Dates are not used, because the checkout
# is laid out anew while build/ survives.

FLOW_BUILD   := build/flow
FLOW_WORK    := $(abspath $(FLOW_BUILD)/orfs)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sittella_rsd/base
FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PYTHON       ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE)

# SYNTHESIS INPUTS
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_SDC       := constraints/func.sdc
SYNTH_NETLIST   := $(FLOW_BUILD)/synth/sittella_rsd.v
SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# STAGE INPUTS AND OUTPUTS
FLOORPLAN_HOOKS := $(addprefix flow/,outline.tcl tracks.tcl routing_layers.tcl scan_swap.tcl floorplan.tcl pins.tcl pdn.tcl)
# Settings and hooks that a stage reads, for its stamp. A flow of its own, such as the 140 MHz grade's,
# sets them on make's command line.
FLOW_SETTINGS   := flow/config.mk
PLACE_HOOKS     := flow/scan_stitch.tcl
CTS_HOOKS       := flow/post_cts.tcl flow/clock_latency.tcl
SYNTH_SETTINGS  :=
FLOORPLAN_CHECK_ARGS :=
FLOORPLAN_ODB   := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB      := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF      := $(FLOW_BUILD)/sittella_rsd.placed.def
PLACED_TIMING   := $(FLOW_BUILD)/reports/placed_timing.rpt
PLACED_PICTURE  := $(FLOW_BUILD)/sittella_rsd_placed.png
CTS_ODB         := $(FLOW_RESULTS)/4_cts.odb
CLOCK_REPORT    := $(FLOW_BUILD)/reports/clock_report.txt
GRT_ODB         := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB       := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB       := $(FLOW_RESULTS)/6_final.odb
ROUTED_DEF      := $(FLOW_BUILD)/sittella_rsd.routed.def
FINAL_DEF       := $(FLOW_BUILD)/sittella_rsd.final.def
FINAL_GDS       := $(FLOW_BUILD)/sittella_rsd.gds
ROUTED_PICTURE  := $(FLOW_BUILD)/sittella_rsd_routed.png
GRT_DEF         := $(FLOW_BUILD)/sittella_rsd.grt.def
CONGESTION_PICTURE := $(FLOW_BUILD)/sittella_rsd_congestion.png

# extract-corners DEF, STEM, LOG: OpenROAD's extractor on a routed DEF, as sign-off extracts, writes STEM_slow.spef
# and STEM_fast.spef. The layout tool's own extraction read about 4% more capacitance on this block and so
# judged fast-corner hold about 10 ps kinder than sign-off.
PARASITICS_DIR := $(FLOW_BUILD)/parasitics

define extract-corners
	@mkdir -p $(dir $(2)) $(dir $(3))
	EXTRACT_DEF=$(abspath $(1)) EXTRACT_STEM=$(abspath $(2)) EXTRACT_LEFS="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_splash -threads 4 -exit flow/extract.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

# stage-timing STAGE, PARASITICS, REPORT: setup and hold at both corners, size and design rules of a saved stage.
define stage-timing
	@mkdir -p $(dir $(3))
	STAGE=$(1) STAGE_PARASITICS=$(2) STAGE_SPEF_STEM=$(abspath $(PARASITICS_DIR))/$(1) $(ORFS) run RUN_SCRIPT=$(abspath flow/stage_timing.tcl) RUN_LOG_NAME_STEM=timing_$(1) \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -E "^(Cells|WNS|TNS|Hold)" $(3)
endef

# check-flow SDC, LOG: constraints, endpoints, macros and supply pins of the placed database.
define check-flow
	@mkdir -p $(dir $(2))
	CHECK_DB=$(PLACED_ODB) CHECK_SDC='$(abspath $(1))' $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_flow.tcl) \
	  RUN_LOG_NAME_STEM=check_flow > $(2) 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(2) || tail -5 $(2); exit $$status
endef

# when-changed STAMP, INPUTS, OUTPUT, TARGET: makes TARGET unless OUTPUT exists and INPUTS hash as STAMP records.
define when-changed
	@mkdir -p $(dir $(1)); \
	hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(4): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(1); start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(4) && echo $$hash > $(1) && \
	  echo "$(4): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place cts grt route finish eco views picture routed-picture congestion-picture check-floorplan
.PHONY: placed-timing cts-timing grt-timing route-timing clock-report flow-check flow-check-faults flow-check-fault-run
.PHONY: placed-equivalence
.PHONY: synth-run floorplan-run place-run cts-run grt-run route-run finish-run eco-run views-run

synth:
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files (design.json)"; exit 1; }
	$(call when-changed,$(FLOW_BUILD)/stamps/synth,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_SETTINGS),$(SYNTH_NETLIST),synth-run)

# Synthesis reads the functional SDC as the rest of the flow does, with the test inputs free.
synth-run: export FLOW_SCAN_FREE = 1
synth-run:
	$(call run-synthesis,sittella_rsd,$(RTL_FILES),$(SYNTH_SDC),$(SYNTH_NETLIST),$(FLOW_BUILD)/logs/synth.log)
	$(call cell-counts,$(SYNTH_NETLIST),sittella_rsd,$(FLOW_BUILD)/reports/synth_cells.txt)

floorplan: synth
	$(call when-changed,$(FLOW_BUILD)/stamps/floorplan,$(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_SETTINGS) $(FLOORPLAN_HOOKS),$(FLOORPLAN_ODB),floorplan-run)

floorplan-run:
	rm -rf $(FLOW_WORK) $(PLACED_DEF)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-floorplan

place: floorplan
	$(call when-changed,$(FLOW_BUILD)/stamps/place,$(FLOW_BUILD)/stamps/floorplan $(PLACE_HOOKS) flow/write_def.tcl,$(PLACED_DEF),place-run)

place-run:
	$(ORFS) do-place
	ODB_FILE=$(PLACED_ODB) DEF_FILE=$(abspath $(PLACED_DEF)) $(PNR_EXE) -exit flow/write_def.tcl > $(FLOW_BUILD)/logs/write_def.log 2>&1

cts: place
	$(call when-changed,$(FLOW_BUILD)/stamps/cts,$(FLOW_BUILD)/stamps/place $(SYNTH_SDC) $(CTS_HOOKS),$(CTS_ODB),cts-run)

cts-run:
	$(ORFS) do-cts

grt: cts
	$(call when-changed,$(FLOW_BUILD)/stamps/grt,$(FLOW_BUILD)/stamps/cts flow/routing_layers.tcl flow/post_grt.tcl,$(GRT_ODB),grt-run)

grt-run:
	$(ORFS) do-grt

route: grt
	$(call when-changed,$(FLOW_BUILD)/stamps/route,$(FLOW_BUILD)/stamps/grt,$(ROUTE_ODB),route-run)

route-run:
	$(ORFS) do-route

# The routed DEF comes from the saved database, which still holds the keep-out's routing obstructions. It is
# also the final DEF until an ECO changes the layout.
finish: route
	$(call when-changed,$(FLOW_BUILD)/stamps/finish,$(FLOW_BUILD)/stamps/route flow/write_def.tcl,$(FINAL_GDS),finish-run)

finish-run:
	rm -f $(ROUTED_DEF) $(FINAL_DEF) $(FINAL_GDS)
	$(ORFS) do-finish
	$(ORFS) do-gds
	ODB_FILE=$(FINAL_ODB) DEF_FILE=$(abspath $(ROUTED_DEF)) $(PNR_EXE) -exit flow/write_def.tcl > $(FLOW_BUILD)/logs/write_routed_def.log 2>&1
	cp $(ROUTED_DEF) $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

# ECO ON THE ROUTED DATABASE
# The ECO starts from the routed database each time and times both corners on the routed DEF's extraction.
# The result is finished as a variant of its own, becomes the final DEF and GDS, and is extracted again.
ECO_RESULTS     := $(FLOW_WORK)/results/ihp-sg13g2/sittella_rsd/eco
# ECO_HOLD_MARGIN overrides the hold target of flow/eco.tcl for a trial. The stage's stamp does not see it.
# ECO_BALANCE_TCL names a script that the stage runs on the routed extraction ahead of the repair.
ECO_HOLD_MARGIN ?=
ECO_BALANCE_TCL ?=

eco: finish
	$(call when-changed,$(FLOW_BUILD)/stamps/eco,$(FLOW_BUILD)/stamps/finish flow/eco.tcl flow/extract.tcl \
	  scripts/scale_spef.py $(ECO_BALANCE_TCL),$(ECO_RESULTS)/6_final.gds,eco-run)

eco-run:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call extract-corners,$(ROUTED_DEF),$(PARASITICS_DIR)/routed,$(FLOW_BUILD)/logs/extract_routed.log)
	ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_BALANCE_TCL=$(if $(ECO_BALANCE_TCL),$(abspath $(ECO_BALANCE_TCL))) ECO_SPEF_STEM=$(abspath $(PARASITICS_DIR))/routed \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco > $(FLOW_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/eco.log; exit 1; }
	@grep "^ECO" $(FLOW_BUILD)/logs/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(abspath $(FINAL_DEF)) $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(FLOW_BUILD)/logs/write_final_def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_GDS)
	$(call extract-corners,$(FINAL_DEF),$(PARASITICS_DIR)/final,$(FLOW_BUILD)/logs/extract_final.log)

# HAND-OFF VIEWS
# The GDS view is the filled one, which sign-off checks. The other views carry no fill.
# The SPEF views are the final layout's extraction, which the ECO stage wrote.
VIEWS_DIR  := build/views
VIEWS_RUN   = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath constraints/func.sdc) $(ORFS) FLOW_VARIANT=eco

views: eco fill
	$(call when-changed,$(FLOW_BUILD)/stamps/views,$(FLOW_BUILD)/stamps/eco $(FILL_BUILD)/stamps/fill flow/views.tcl flow/abstract.tcl scripts/lef_abstract.py flow/final_timing.tcl \
	  flow/handoff_sdc.tcl scripts/handoff_check.py \
	  constraints/func.sdc constraints/shift.sdc,$(VIEWS_DIR)/sittella_rsd_fast.lib,views-run)

views-run:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=layout $(VIEWS_RUN) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_layout \
	  > $(FLOW_BUILD)/logs/views_layout.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_layout.log; exit 1; }
	for corner in slow fast; do cp $(PARASITICS_DIR)/final_$$corner.spef $(VIEWS_DIR)/sittella_rsd_$$corner.spef; done
	$(MAKE) --no-print-directory views-abstract-run ABSTRACT_LEF=$(VIEWS_DIR)/sittella_rsd.lef
	$(MAKE) --no-print-directory final-timing-run
	for corner in slow fast; do \
	  VIEWS_STEP=timing $(VIEWS_RUN) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(FILLED_GDS) $(VIEWS_DIR)/sittella_rsd.gds
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(VIEWS_DIR)
	@ls $(VIEWS_DIR)

# REPORTS ON THE PLACED DESIGN
placed-timing: place
	$(call stage-timing,3_place,placement,$(PLACED_TIMING))

picture: place
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath $(PLACED_PICTURE)) PICTURE=placement \
	  LEF_FILES="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" openroad -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

routed-picture: finish
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(FINAL_DEF)) IMAGE_FILE=$(abspath $(ROUTED_PICTURE)) PICTURE=routing \
	  LEF_FILES="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" openroad -exit flow/picture.tcl > $(FLOW_BUILD)/logs/routed_picture.log 2>&1
	convert $(ROUTED_PICTURE) -resize 800x -colors 128 PNG8:$(ROUTED_PICTURE)

congestion-picture: grt
	ODB_FILE=$(GRT_ODB) DEF_FILE=$(abspath $(GRT_DEF)) $(PNR_EXE) -exit flow/write_def.tcl > $(FLOW_BUILD)/logs/write_grt_def.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(GRT_DEF)) IMAGE_FILE=$(abspath $(CONGESTION_PICTURE)) PICTURE=congestion \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 LEF_FILES="$(SYNTH_TECH_LEF) $(SYNTH_LEF_FILES)" \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/logs/congestion_picture.log 2>&1

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --config ,$(FLOW_SETTINGS)) $(FLOORPLAN_CHECK_ARGS) \
	  --floorplan-log $(FLOW_WORK)/logs/ihp-sg13g2/sittella_rsd/base/2_1_floorplan.log

# CI CHECKS OF THE PLACED DESIGN
flow-check: place
	$(call check-flow,constraints/func.sdc,$(FLOW_BUILD)/reports/check_flow_func.txt)
	$(call check-flow,constraints/shift.sdc,$(FLOW_BUILD)/reports/check_flow_shift.txt)

# The check must fail on a constraint for a port that does not exist.
flow-check-faults: place
	@if $(MAKE) --no-print-directory flow-check-fault-run; then \
	  echo "flow-check-faults: the check passed a bad input"; exit 1; \
	else \
	  echo "flow-check-faults: the check failed on tests/faults/flow/missing_port.sdc as it must"; \
	fi

flow-check-fault-run:
	$(call check-flow,constraints/func.sdc tests/faults/flow/missing_port.sdc,$(FLOW_BUILD)/reports/check_flow_fault.txt)

# EQUIVALENCE OF THE PLACED NETLIST
# The placed database's netlist, scan stitched, is proved equal to the RTL. It is written without the scan
# outputs, which the RTL ties low.
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence

placed-equivalence: place
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	NETLIST_DB=$(PLACED_ODB) NETLIST_FILE=$(abspath $(EQUIVALENCE_DIR))/in/netlist.v $(ORFS) run \
	  RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=equivalence_netlist \
	  > $(FLOW_BUILD)/logs/equivalence_netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/equivalence_netlist.log; exit 1; }
	$(call equivalence-reference,sittella_rsd,$(RTL_FILES),scan_out,$(EQUIVALENCE_DIR)/in/ref.v)
	$(call check-equivalence,sittella_rsd,$(EQUIVALENCE_DIR))

# REPORTS ON LATER STAGES
cts-timing: cts
	$(call stage-timing,4_cts,placement,$(FLOW_BUILD)/reports/cts_timing.rpt)

grt-timing: grt
	$(call stage-timing,5_1_grt,global_routing,$(FLOW_BUILD)/reports/grt_timing.rpt)

route-timing: route
	ODB_FILE=$(ROUTE_ODB) DEF_FILE=$(abspath $(FLOW_BUILD))/sittella_rsd.route.def $(PNR_EXE) -exit flow/write_def.tcl \
	  > $(FLOW_BUILD)/logs/write_route_def.log 2>&1
	$(call extract-corners,$(FLOW_BUILD)/sittella_rsd.route.def,$(PARASITICS_DIR)/5_route,$(FLOW_BUILD)/logs/extract_route.log)
	$(call stage-timing,5_route,extracted,$(FLOW_BUILD)/reports/route_timing.rpt)

# The tree is judged on the final database with the extraction that the ECO stage wrote for it.
CLOCK_BALANCE_LIMIT ?=

clock-report: eco
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=6_final.odb CLOCK_SDC=6_1_fill.sdc CLOCK_SPEF_STEM=$(abspath $(PARASITICS_DIR))/final CLOCK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report > $(CLOCK_REPORT) 2>&1; status=$$?; \
	  sed -n '/^CLOCKS/,$$p' $(CLOCK_REPORT); exit $$status

# FINAL TIMING AND CORRELATION
# The final layout is timed one mode and one corner a session, as sign-off times it, and can be set against
# the last sign-off run of the same layout.
FINAL_TIMING_DB   ?= $(ECO_RESULTS)/6_final.odb
FINAL_SPEF_STEM   ?= $(PARASITICS_DIR)/final
FINAL_TIMING_DIR  ?= $(FLOW_BUILD)/reports/final_timing
SIGNOFF_REPORT    ?= build/signoff/sittella_rsd/report.json

.PHONY: final-timing final-timing-run correlation

final-timing: views

final-timing-run:
	@mkdir -p $(FINAL_TIMING_DIR)
	for mode in func shift; do for corner in slow fast; do \
	  FINAL_TIMING_DB=$(abspath $(FINAL_TIMING_DB)) FINAL_TIMING_MODE=$$mode \
	  FINAL_TIMING_SPEF=$(abspath $(FINAL_SPEF_STEM))_$$corner.spef FINAL_TIMING_SDC=$(abspath constraints/$$mode.sdc) \
	  $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=final_timing_$${mode}_$$corner \
	    > $(FINAL_TIMING_DIR)/$${mode}_$$corner.rpt 2>&1 || { tail -20 $(FINAL_TIMING_DIR)/$${mode}_$$corner.rpt; exit 1; }; \
	done; done
	@grep -h "^FINAL" $(FINAL_TIMING_DIR)/*.rpt

correlation:
	$(PYTHON) scripts/correlation.py --reports $(FINAL_TIMING_DIR) --signoff $(SIGNOFF_REPORT)

# PORT BUDGETS IN TWO TIMERS
# The port budgets are measured from a register's clock pin (the constraints' -reference_pin). The router's
# timer and sign-off's timer each time the final layout with the flow's final parasitics, the router on its
# database and sign-off's timer on the database of the last sign-off run, and the table sets their port
# slack side by side. It is a report, not a check: it fails only when a session fails or a figure is missing.
PORT_REFERENCE_DIR ?= $(FLOW_BUILD)/reports/port_reference
PORT_SIGNOFF_ODB   ?= $(dir $(SIGNOFF_REPORT))layout/final.odb
PORT_LIBS_slow     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
PORT_LIBS_fast     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: port-reference

port-reference:
	@test -f $(PORT_SIGNOFF_ODB) || { echo "port-reference: no sign-off database $(PORT_SIGNOFF_ODB)"; exit 1; }
	@test -f $(FINAL_TIMING_DB) || { echo "port-reference: no final database $(FINAL_TIMING_DB)"; exit 1; }
	@mkdir -p $(PORT_REFERENCE_DIR)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(PORT_LIBS_slow)"; else libs="$(PORT_LIBS_fast)"; fi; \
	  for timer in router signoff; do \
	    if [ $$timer = router ]; then exe=$(PNR_EXE); db=$(abspath $(FINAL_TIMING_DB)); \
	    else exe=openroad; db=$(abspath $(PORT_SIGNOFF_ODB)); fi; \
	    PORT_REFERENCE_LIBS="$$libs" PORT_REFERENCE_DB=$$db PORT_REFERENCE_SPEF=$(abspath $(FINAL_SPEF_STEM))_$$corner.spef \
	      PORT_REFERENCE_SDC=$(abspath constraints/func.sdc) PORT_REFERENCE_CORNER=$$corner PORT_REFERENCE_TIMER=$$timer \
	      $$exe -no_splash -no_init -threads 1 -exit flow/port_reference.tcl \
	      > $(PORT_REFERENCE_DIR)/$${timer}_$$corner.log 2>&1 || { tail -20 $(PORT_REFERENCE_DIR)/$${timer}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/port_reference.py $(PORT_REFERENCE_DIR) > $(PORT_REFERENCE_DIR)/table.txt; status=$$?; \
	  cat $(PORT_REFERENCE_DIR)/table.txt; exit $$status

# Worst setup at slow and hold at fast of the path groups that a floorplan decides, at global route.
group-slack: grt
	@mkdir -p $(FLOW_BUILD)/reports
	STAGE=5_1_grt STAGE_PARASITICS=global_routing $(ORFS) run RUN_SCRIPT=$(abspath flow/group_slack.tcl) \
	  RUN_LOG_NAME_STEM=group_slack > $(FLOW_BUILD)/reports/group_slack.txt 2>&1 || { tail -20 $(FLOW_BUILD)/reports/group_slack.txt; exit 1; }
	@grep -E "^(GROUP|CLOCK)" $(FLOW_BUILD)/reports/group_slack.txt
