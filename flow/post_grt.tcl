# ANTENNAS
# Diodes go in on the global routes, with a margin under the kit's ratios, so that detailed routing meets
# the rule without moving cells.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# FILL
# Plain fill cells close the rows before detailed routing. Decap cells break rule M1.b.
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose
