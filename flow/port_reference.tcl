# PORT BUDGETS IN TWO TIMERS
# Times the final layout at one corner in the functional mode and prints, for each port group, the worst
# setup and hold slack, then the worst paths to m_axis_cand_tvalid with their clock paths. The router's timer
# and sign-off's timer run this same script on the same netlist and parasitics, so that only the timer
# differs. PORT_REFERENCE_DB is the router's database or sign-off's, PORT_REFERENCE_LIBS the corner's Liberty.
foreach lib $::env(PORT_REFERENCE_LIBS) { read_liberty $lib }
read_db $::env(PORT_REFERENCE_DB)
read_spef $::env(PORT_REFERENCE_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PORT_REFERENCE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(PORT_REFERENCE_CORNER)
set timer $::env(PORT_REFERENCE_TIMER)

foreach {interface direction patterns} {
  pixel output s_axis_pix_tready
  candidate output {m_axis_cand_*}
  registers output {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}
  pixel input {s_axis_pix_*}
  candidate input m_axis_cand_tready
  registers input {s_axil_*}
} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    error "port_reference: no $direction port matches $patterns"
  }
  foreach side {max min} {
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] != 1} {
      error "port_reference: no $side path for the $interface ${direction}s"
    }
    set path [lindex $paths 0]
    puts [format "PORTREF %s %s %s %s %s slack %.4f" $timer $corner $interface $direction \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}

# The capture side of an output's check shows the clock arrival that the timer takes at the reference pin.
foreach side {max min} {
  report_checks -to [get_ports m_axis_cand_tvalid] -path_delay $side -format full_clock_expanded -digits 4
}
