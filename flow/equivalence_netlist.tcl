source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_DB)

# The scan outputs come from the layout's own chains and the RTL ties them low, so this copy of the
# netlist goes without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_FILE)
