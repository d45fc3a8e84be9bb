# SETTINGS
set_thread_count 1
set_design_rules -same_polarity

# LIBRARY
# The standard cells alone, with every type but the free spare types barred.
read_liberty $::env(PATCH_LIB)
set_dont_use [split [string trim [read [open $::env(PATCH_DONT_USE)]]] "\n"]

# DESIGN
read_rtl -top eco_change $::env(PATCH_MODULE)
link_design eco_change

# BUILD
synthesize
report_cell_usage
write_netlist $::env(PATCH_NETLIST)
