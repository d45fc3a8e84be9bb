source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_TIMING_DB)

# ONE MODE AT ONE CORNER
# Each session holds a single corner and reads the mode's constraints with the test inputs held, as sign-off
# times the layout.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set corner $::env(CORNERS)
set mode $::env(FINAL_TIMING_MODE)
read_spef $::env(FINAL_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_TIMING_SDC)
set_propagated_clock [all_clocks]

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FINAL %s %s setup %.4f tns %.4f hold %.4f" $mode $corner $setup [total_negative_slack -max] $hold]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 4
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 4

# CLOCK ARRIVAL AT THE REGISTERS
# Clock pins that the mode's case analysis leaves without a clock are skipped.
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "CLOCK %s %s %s sinks %d latency min %.4f mean %.4f max %.4f spread %.4f" $mode $corner $clock \
      [llength $arrivals] \
      [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# PORTS BY INTERFACE
proc port_slack {ports side direction} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

foreach {interface patterns} {
  pixel {s_axis_pix_*}
  candidate {m_axis_cand_*}
  registers {s_axil_* irq}
  scan {scan_*}
} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} continue
    puts [format "PORT %s %s %s %s setup %s hold %s" $mode $corner $interface $direction \
        [port_slack $ports max $direction] [port_slack $ports min $direction]]
  }
}
