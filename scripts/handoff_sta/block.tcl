set script_dir [file dirname [file normalize [info script]]]
source $script_dir/groups.tcl

# LIBRARIES AND NETLIST
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design sittella_rsd

# CONSTRAINTS
puts "HANDOFF read_sdc begin"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF read_sdc end"
if {$::env(HANDOFF_SPEF) eq ""} { exit }

# PARASITICS
# The netlist leaves out the antenna cells, so the SPEF's pins on them are reported missing and skipped.
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set result [open $::env(HANDOFF_RESULT) w]

# WORST SLACK
puts $result "worst setup [sta::format_time [sta::worst_slack_cmd max] 6]"
puts $result "worst hold [sta::format_time [sta::worst_slack_cmd min] 6]"
write_group_slacks $result

# UNANNOTATED NETS
# Unused SRAM outputs drive nothing and have no parasitics. Only a driver with loads counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} { error "no parasitic annotation report" }
set unannotated 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr unannotated }
}
puts $result "unannotated $unannotated"

# REFERENCE REGISTERS
# Each port budget counts from a reference register's clock pin, late for setup and early for hold.
set sdc [open $::env(HANDOFF_SDC)]
set references {}
foreach line [split [read $sdc] "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock pin]} {
    dict set references $clock $pin
  }
}
close $sdc
dict for {clock name} $references {
  set pin [get_pins $name]
  puts $result "reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# INPUT PORTS
# Total capacitance in pF and the cells and pins that the port's net reaches first.
set scene [sta::cmd_scene]
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets [get_full_name $port]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set total [expr {([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]) * 1e12}]
  set clock [expr {[llength $loads] && [sta::is_clock [lindex $loads 0]]}]
  set cells [lmap pin $loads { format %s/%s [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name] }]
  puts $result "input [get_full_name $port] [format %.6f $total] $clock $cells"
}
close $result
