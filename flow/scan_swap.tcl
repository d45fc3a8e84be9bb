# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, since the masters' pin lists differ.
# The scan enable is joined now; the scan data pins are joined when the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# Plain flops and latches that are left have no scan twin.
set left [lmap inst [$block getInsts] {
  if {![regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $left]} {
  utl::error FLW 911 "[llength $left] flops have no scan twin, such as [lindex $left 0]."
}
puts "Scan: $swapped flops swapped to scan flops"
