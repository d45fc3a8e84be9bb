# OUTLINE FROM THE NETLIST
# Cells and macros together fill FLOORPLAN_UTIL percent of the core, and the die is FLOORPLAN_RATIO times as wide as tall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * 100.0 / $::env(FLOORPLAN_UTIL)}]

# Margins of whole sites and rows keep the rows on the die's grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ratio $::env(FLOORPLAN_RATIO)
set half_b [expr {$margin_x + $ratio * $margin_y}]
set die_height [expr {($half_b + sqrt($half_b * $half_b - $ratio * (4 * $margin_x * $margin_y - $core_area))) / $ratio}]

set core_width [expr {round(($ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "Outline: cells and macros %.0f um2, die %.2f x %.2f um (%.3f:1, %.4f mm2), utilization %.1f%%" \
    $cell_area $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}] \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
