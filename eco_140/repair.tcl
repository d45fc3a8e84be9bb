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
source $::env(ECO_FIGURES)
figures patched
eco_open_edits

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc endpoint_slack {pin corner} {
  with_output_to_variable text { report_checks -path_delay min -to $pin -corner $corner -format end }
  foreach line [split $text "\n"] {
    if {[string first [get_full_name $pin] $line] == 0 && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# ENDPOINTS OF THE CHANGE
# The data pins of the spare flops that the change took and of the registers that it rewired.
set endpoints {}
set report [open $::env(ECO_REPORT_DIR)/spares_used.txt r]
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "register"} {
    lappend endpoints "[lindex $line 2]/D"
  }
}
close $report
foreach name [split [string trim [read [open $::env(ECO_REPORT_DIR)/rewired.txt]]] "\n"] {
  lappend endpoints $name
}

# HOLD REPAIR ON SPARE BUFFERS
# An endpoint below the hold target at either corner gets the free spare buffer nearest to it in front of
# its pin. Nothing is sized and no cell is added.
set hold_target $::env(ECO_HOLD_TARGET)
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_sg13g2_buf_1_* [$inst getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set busy 1
    }
  }
  if {!$busy} {
    lappend free $inst
  }
}

set repaired {}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set worst ""
  foreach corner {slow fast} {
    set slack [endpoint_slack $pin $corner]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "" || $worst >= $hold_target} continue
  lassign [split $endpoint /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set point [center $inst]
  set best ""
  foreach spare $free {
    set spare_point [center $spare]
    set gap [expr {abs([lindex $point 0] - [lindex $spare_point 0]) + abs([lindex $point 1] - [lindex $spare_point 1])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $spare
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error ECO 201 "no free spare buffer is left for hold at $endpoint: the change needs a new cell"
  }
  set free [lsearch -all -inline -not -exact $free $best]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block "eco140_hold_[llength $repaired]"]
  $iterm disconnect
  $iterm connect $delayed
  $best setDoNotTouch 0
  set input [$best findITerm A]
  $input disconnect
  $input connect $net
  [$best findITerm X] connect $delayed
  $best setDoNotTouch 1
  lappend repaired "$endpoint [$best getName] [format %.3f $worst]"
  puts "ECO: hold at $endpoint [format %.3f $worst] ns, [$best getName] put in front of it"
}
set report [open $::env(ECO_REPORT_DIR)/hold_repair.txt w]
puts $report [join $repaired "\n"]
close $report

# ROUTING
if {[llength $repaired]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set result [eco_place_and_route]
  puts "ECO: repair routed, $result"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
} else {
  puts "ECO: no endpoint of the change below the hold target"
}

set violations [check_antennas]
puts "ECO: $violations antenna violations"
if {$violations} {
  utl::error ECO 210 "the routed repair breaks the antenna rule on $violations nets"
}
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
