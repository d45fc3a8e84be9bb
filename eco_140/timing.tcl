source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
}
source $::env(ECO_FIGURES)
figures final

# PATHS OF THE CHANGE
# Every path through a spare that the change uses, and into the registers that it rewired.
set used {}
set report [open $::env(ECO_REPORT_DIR)/spares_used.txt r]
foreach line [split [read $report] "\n"] {
  if {[llength $line] >= 3} {
    lappend used [lindex $line 2]
  }
}
close $report
set pins [get_pins -of_objects [get_cells $used]]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through $pins -group_path_count 8 -format end
  report_checks -path_delay min -corner $corner -through $pins -group_path_count 8 -format end
}
report_checks -path_delay max -corner slow -through $pins -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -through $pins -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
