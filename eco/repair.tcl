source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_patched.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ECO_HOOKS)

# PARASITICS
# Both corners are timed on the patched layout's extraction, made as sign-off makes it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
}

source [file join [file dirname [info script]] figures.tcl]

# Paths through the new cells, at both corners.
set new_pins [get_pins -of_objects [get_cells {eco_* u_cand_list.dropped_count* u_cand_list.frame_dropped* u_cand_list.u_output.cand_dropped*}]]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through $new_pins -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -through $new_pins -format end -group_path_count 5
}
set before [figures patched]

# REPAIR
# The hold target is the 1.0 build's post-route target. Only endpoints below it, or below zero setup slack,
# are repaired, and those are the ones that the change made.
set hold_margin 0.05
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0.0}]
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set rule_misses [expr {[dict get $before design_rules] > 0}]
if {$setup_misses || $hold_misses || $rule_misses} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  eco_open_edits
  if {$rule_misses} {
    repair_design
  }
  if {$setup_misses} {
    repair_timing -setup
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $hold_margin
  }
  global_connect
  set result [eco_place_and_route]
  puts "ECO: repair placed and routed, $result"
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  figures repaired
} else {
  puts "ECO: nothing to repair"
}

# ANTENNAS AND FILL CELLS
set violations [check_antennas]
puts "ECO: $violations antenna violations"
if {$violations} {
  utl::error ECO 10 "the routed patch breaks the antenna rule on $violations nets"
}
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
