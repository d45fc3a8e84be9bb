# Register clock latencies of one clock at every corner, as {corner {registers {..} macros {..}}}.
# A latency is midway between the early and late arrival of the rising edge. SRAM clock pins are kept apart
# from the flops, and clock gates are no sinks.
proc clock_latencies {clock_name} {
  set head "($clock_name ^) r "
  set pins [all_registers -clock $clock_name -clock_pins]
  set found {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set registers {}
    set macros {}
    foreach pin $pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        lappend macros [expr {($early + $late) / 2.0}]
      } else {
        lappend registers [expr {($early + $late) / 2.0}]
      }
    }
    dict set found $corner [dict create registers $registers macros $macros]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
