source [file join [file dirname [info script]] clock_latency.tcl]

# TREE BALANCE
# cfg_clk reaches 196 registers and core_clk about 6,800, so the cfg_clk tree comes out about 0.7 ns shorter
# at slow. Every path between the two clocks is timed as synchronous, so buffers between the cfg_clk port and
# its tree bring its mean register latency to core_clk's. A buffer is added while it brings the larger gap of
# the two corners closer to zero.
proc clock_gaps {core} {
  set cfg [clock_latencies cfg_clk]
  set gaps {}
  dict for {corner figures} $core {
    dict set gaps $corner [expr {[mean [dict get $figures registers]] - [mean [dict get $cfg $corner registers]]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core [clock_latencies core_clk]
set gaps [clock_gaps $core]
set steps [dict map {corner gap} $gaps { expr {0.0} }]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delay_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set delay_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 5.0}]

set delay_buffers {}
while {[llength $delay_buffers] < 32} {
  puts [format "Tree balance, %d buffers: core_clk leads cfg_clk by %s" [llength $delay_buffers] \
      [join [lmap {corner gap} $gaps { format "%.3f ns at %s" $gap $corner }] ", "]]
  set expected [dict map {corner gap} $gaps { expr {$gap - [dict get $steps $corner]} }]
  if {[llength $delay_buffers] && [worst_gap $expected] >= [worst_gap $gaps]} break

  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports cfg_clk]] \
      -location [list $delay_x $delay_y] -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  lappend delay_buffers [get_full_name $buffer]
  estimate_parasitics -placement
  set next [clock_gaps $core]
  set steps [dict map {corner gap} $gaps { expr {$gap - [dict get $next $corner]} }]
  set gaps $next
}
if {[llength $delay_buffers]} {
  set_dont_touch [get_cells $delay_buffers]
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "Scan enable: the port drives $scan_enable_loads pins"
