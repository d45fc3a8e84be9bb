source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is used when it was made from this very layout: newer than the final DEF, and
# that DEF still the routed one, untouched by an earlier ECO. Otherwise the layout is extracted here with
# the platform's rules, and both corners take the same nominal wires.
proc read_parasitics {} {
  set signoff_files {}
  set same_layout [expr {[file exists $::env(ECO_FINAL_DEF)] && ![catch {exec cmp -s $::env(ECO_ROUTED_DEF) $::env(ECO_FINAL_DEF)}]}]
  foreach corner {slow fast} {
    set found [glob -nocomplain [file join $::env(ECO_SPEF_DIR) ${corner}_*.spef]]
    if {$same_layout && [llength $found] == 1 && [file mtime [lindex $found 0]] >= [file mtime $::env(ECO_FINAL_DEF)]} {
      dict set signoff_files $corner [lindex $found 0]
    }
  }
  if {[dict size $signoff_files] == 2} {
    dict for {corner spef} $signoff_files {
      read_spef -corner $corner $spef
    }
    puts "ECO parasitics: sign-off's extraction from [file dirname [lindex [dict values $signoff_files] 0]]"
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_extracted.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "ECO parasitics: own extraction, nominal at both corners"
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

read_parasitics
set before [eco_figures before]

# REPAIR
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0.0}]
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set rule_misses [expr {[dict get $before design_rules] > 0}]
if {!$setup_misses && !$hold_misses && !$rule_misses} {
  puts "ECO: nothing to repair"
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  exit
}

set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_extracted.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_figures after
