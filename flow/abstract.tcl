read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# ABSTRACT
# Every layer in use is closed over the whole die here. The obstructions, the footprint and the missing
# antenna figures are then set from the facts below by scripts/lef_abstract.py.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW_LEF)

# DIE AND KEEP-OUT
set facts [open $::env(ABSTRACT_FACTS) w]
set die [$block getDieArea]
puts $facts "die [microns $die]"
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  utl::error FLW 941 "Expected one hard placement blockage at the northeast corner, found [llength $keepouts]."
}
puts $facts "keepout [microns [lindex $keepouts 0]]"

# CELL PINS BEHIND EACH SIGNAL PIN
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  puts $facts "pin [$bterm getName] [$bterm getIoType] [$net getName]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $facts "  cell [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
}
close $facts
