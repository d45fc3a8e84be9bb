read_db $::env(FILL_ODB)
set block [ord::get_db_block]

# KEEP-OUT
# The corner square carries a routing obstruction on every layer. The filler does not read obstructions,
# so the fill areas are drawn around it.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength [lsort -unique $keepout]] != 1} {
  error "expected one keep-out square under the routing obstructions, found: [lsort -unique $keepout]"
}
set keepout_xl [ord::dbu_to_microns [lindex $keepout 0 0]]
set keepout_yl [ord::dbu_to_microns [lindex $keepout 0 1]]

set die [$block getDieArea]
set die_xh [ord::dbu_to_microns [$die xMax]]
set die_yh [ord::dbu_to_microns [$die yMax]]

# FILL
# One area below the keep-out across the die, one beside it up to the top edge. The filler ignores the
# outline spacing of its rules, so both areas stay 1.2 um, the widest fill spacing below TopMetal1,
# inside the die edge and away from the square.
set gap 1.2
density_fill -rules $::env(FILL_RULES) \
  -area [list $gap $gap [expr {$die_xh - $gap}] [expr {$keepout_yl - $gap}]]
density_fill -rules $::env(FILL_RULES) \
  -area [list $gap [expr {$keepout_yl - $gap}] [expr {$keepout_xl - $gap}] [expr {$die_yh - $gap}]]

set counts {}
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
dict for {layer count} $counts {
  puts "FILL $layer $count shapes"
}

write_def $::env(FILL_DEF)
