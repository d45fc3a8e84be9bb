source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Both corners are timed on the routed layout's extraction, which OpenROAD's extractor made as sign-off
# makes it. The layout tool's own extraction reads about 4% more capacitance.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
}

# Setup and hold slack at both corners and the count of slew, capacitance and fanout misses.
proc eco_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
    dict set figures tns_$corner [total_negative_slack -max -corner $corner]
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  dict set figures design_rules [regexp -all {VIOLATED} $text]
  puts [format "ECO %s: setup %.3f / %.3f ns, TNS %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast), %d slew, load or fanout misses" \
      $label [dict get $figures setup_slow] [dict get $figures setup_fast] [dict get $figures tns_slow] \
      [dict get $figures tns_fast] [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures design_rules]]
  return $figures
}

# The pins of every signal net, to find the nets whose wiring an edit touched.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]]
  }
  return $pins
}

set before [eco_figures before]

# REPAIR
# The hold target covers what the repair's wire estimates can miss once the new buffers are routed, on top of
# the constraints' hold uncertainty. The flow's extraction now equals sign-off's to a picosecond.
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0.0}]
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set rule_misses [expr {[dict get $before design_rules] > 0}]
set balance [expr {[info exists ::env(ECO_BALANCE_TCL)] && $::env(ECO_BALANCE_TCL) ne ""}]
if {!$setup_misses && !$hold_misses && !$rule_misses && !$balance} {
  puts "ECO: nothing to repair"
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  exit
}

set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental
if {$balance} {
  source $::env(ECO_BALANCE_TCL)
}
if {$rule_misses} {
  repair_design
}
if {$setup_misses} {
  repair_timing -setup
}
if {$hold_misses} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# Wires of nets whose pins changed, moved or were resized go, so that the router draws them again.
set pins_after [net_pins $block]
set touched 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental

# ROUTE AND FILL
# Rerouted long nets can break the antenna rule again, so repair and routing are repeated before fill.
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args
}
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
