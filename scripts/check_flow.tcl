source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS AS SIGN-OFF READS THEM
# A name that matches nothing is only a warning to the timer, so every warning while the SDC is read fails.
unset -nocomplain ::env(FLOW_SCAN_FREE)
foreach sdc $::env(CHECK_SDC) {
  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  set warnings [regexp -all -line -inline {^\[WARNING.*$} $text]
  if {[llength $warnings]} {
    lappend failures "$sdc: [llength $warnings] warnings while reading, the first: [lindex $warnings 0]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -verbose }
puts -nonewline $text
set warnings [regexp -all -line -inline {^\[WARNING.*$} $text]
if {[llength $warnings]} {
  lappend failures "check_setup: [join $warnings {; }]"
}

# MACROS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] reaches outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# SUPPLY PINS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$inst findITerm [$mterm getName]]
    if {[$iterm getNet] eq "NULL"} {
      if {!$open_pins} { set first_open "[$inst getName]/[$mterm getName]" }
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins on no net, such as $first_open"
}

# SCAN ENABLE TREE
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
if {$scan_enable_loads > 8} {
  lappend failures "scan_en drives $scan_enable_loads pins without a buffer tree"
}

# VERDICT
puts ""
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
set names [lmap sdc $::env(CHECK_SDC) { file join {*}[lrange [file split $sdc] end-1 end] }]
puts "PASS constraints, endpoints, macros and supply pins of [file tail $::env(CHECK_DB)] with $names"
