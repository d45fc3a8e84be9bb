# RELEASE 2.1 CLOCK REPORT
# The routed 2.1 tree on its own extraction, held to the 2.0 SRAM clock schedule.
.PHONY: eco140-clock-report

eco140-clock-report: eco140-layout
	@mkdir -p $(ECO140_REPORTS)
	CLOCK_DB=6_final.odb CLOCK_SDC=6_1_fill.sdc CLOCK_SPEF_STEM=$(abspath $(ECO140_FLOW))/parasitics/final \
	  $(ECO140_ORFS) SRAM_CLOCK_ADVANCE=$(GRADE_ADVANCE) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report > $(ECO140_REPORTS)/clock_report.txt 2>&1; status=$$?; \
	  sed -n '/^CLOCKS/,$$p' $(ECO140_REPORTS)/clock_report.txt; exit $$status
