# Setup and hold slack at both corners and the count of slew, capacitance and fanout misses.
proc figures {label} {
  foreach corner {slow fast} {
    dict set result setup_$corner [worst_slack -max -corner $corner]
    dict set result hold_$corner [worst_slack -min -corner $corner]
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  dict set result design_rules [regexp -all {VIOLATED} $text]
  puts [format "ECO %s: setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast), %d slew, load or fanout misses" \
      $label [dict get $result setup_slow] [dict get $result setup_fast] [dict get $result hold_slow] \
      [dict get $result hold_fast] [dict get $result design_rules]]
  return $result
}
