# POWER GRID CURRENT DENSITY
# Sign-off's IR drop run writes each grid segment's current and judges only the drop; this check holds the
# currents to the technology LEF's DC limits (scripts/em_check.py). It reads the files of the last sign-off
# run of the configuration (make signoff-run) and does not rebuild them.
EM_SIGNOFF_DIR ?= build/signoff/sittella_rsd
EM_DEF         ?= $(FINAL_DEF)
EM_REPORT      ?= $(FLOW_BUILD)/reports/em_check.txt
EM_FAULT_DIR   := build/em_fault
EM_CHECK = $(PYTHON) scripts/em_check.py --def $(EM_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
           --macro-lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: em-check em-check-fault

em-check:
	@for net in VDD VSS; do test -f $(EM_SIGNOFF_DIR)/ir/$$net.current.csv \
	  || { echo "em-check: no $(EM_SIGNOFF_DIR)/ir/$$net.current.csv (run the sign-off run first)"; exit 1; }; done
	$(EM_CHECK) --currents $(EM_SIGNOFF_DIR)/ir/VDD.current.csv $(EM_SIGNOFF_DIR)/ir/VSS.current.csv --report $(EM_REPORT)

# BAD INPUT
# The check must fail on a copy of the VDD currents in which the first Metal1 segment carries 1 mA, which is
# 2.3 mA/um on a 0.44 um rail against the limit of 1 mA/um.
em-check-fault:
	@test -f $(EM_SIGNOFF_DIR)/ir/VDD.current.csv || { echo "em-check-fault: no $(EM_SIGNOFF_DIR)/ir/VDD.current.csv"; exit 1; }
	@mkdir -p $(EM_FAULT_DIR)
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.0e-03"; done = 1 } { print }' \
	  $(EM_SIGNOFF_DIR)/ir/VDD.current.csv > $(EM_FAULT_DIR)/VDD.current.csv
	@if $(EM_CHECK) --currents $(EM_FAULT_DIR)/VDD.current.csv --report $(EM_FAULT_DIR)/em_check.txt > /dev/null; then \
	  echo "em-check-fault: the check passed a 1 mA segment on a Metal1 rail"; exit 1; \
	else \
	  grep "^FAIL" $(EM_FAULT_DIR)/em_check.txt; \
	  echo "em-check-fault: the check failed on a 1 mA segment on a Metal1 rail, as it must"; \
	fi
