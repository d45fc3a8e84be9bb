source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set_propagated_clock [all_clocks]
if {$::env(STAGE_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PATH GROUPS
# The vote bank loop ends at the sum that is written back and forwarded to the next vote of the same word.
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set groups [list \
  "vote bank loop"         [list -to [cells_matching {^u_bank_r\d_(even|odd)\.write_data}]] \
  "vote generator fan-out" [list -from [cells_matching {^u_vote_gen\.}] -to [cells_matching {^u_bank_.*\.u_queue\.}]] \
  "SRAM read"              [list -from $srams] \
  "SRAM inputs"            [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  "clock gate enables"     [list -to [get_pins */GATE]] \
  "input ports"            [list -from [all_inputs -no_clocks]] \
  "output ports"           [list -to [all_outputs]] \
]

proc group_slack {arguments delay corner} {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  # One path comes back per clock group, and each gives its slack in seconds.
  set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
  return [format %.3f [expr {$worst * 1e9}]]
}

foreach {name arguments} $groups {
  puts [format "GROUP %-24s setup slow %8s   hold slow %8s   hold fast %8s" $name \
      [group_slack $arguments max slow] [group_slack $arguments min slow] [group_slack $arguments min fast]]
}

# CLOCK INSERTION
# Mean and latest core_clk arrival at slow, at one register clock pin in eight and at every SRAM clock pin.
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
set register_arrivals {}
set index 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[incr index] % 8} continue
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} { lappend register_arrivals $arrival }
}
set sram_arrivals [lmap pin [get_pins -of_objects $srams -filter "name =~ *_CLK"] { rise_arrival $pin }]
set sram_arrivals [lsearch -all -inline -not $sram_arrivals {}]
foreach {name arrivals} [list registers $register_arrivals "SRAM clock pins" $sram_arrivals] {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "CLOCK core_clk at %-16s mean %.3f ns, latest %.3f ns, earliest %.3f ns (%d pins, slow)" $name $mean \
      [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] [llength $arrivals]]
}
