# CLOCK ROOT AT THE PIN
# The core_clk pin is on the south edge and the tree's root sits near the middle of the die, so the port
# net ran about 750 um and carried 86 fF. A timing model lumps that wire into the pin's capacitance, and
# its clock arrivals then differed from the flat block's by up to 26 ps. A held buffer beside the pin
# leaves the port net its input pin alone, and the tree is built behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 5.0}]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports core_clk]] \
    -location [list $root_x $root_y] -buffer_name core_clk_root -net_name core_clk_root]
set_dont_touch $root
puts [format "Clock root: %s at (%.1f, %.1f) um" [get_full_name $root] $root_x $root_y]
