# PORT GROUPS
set port_groups [dict create \
  pixel_in  {in  {s_axis_pix_tdata[*] s_axis_pix_tuser s_axis_pix_tlast s_axis_pix_tvalid}} \
  pixel_out {out {s_axis_pix_tready}} \
  cand_in   {in  {m_axis_cand_tready}} \
  cand_out  {out {m_axis_cand_tdata[*] m_axis_cand_tlast m_axis_cand_tvalid}} \
  axil_in   {in  {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
                  s_axil_araddr[*] s_axil_arvalid s_axil_rready}} \
  axil_out  {out {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rvalid irq}}]

# Worst setup and hold slack of the paths that start or end at each group, or "none" where no path is timed.
proc write_group_slacks {channel} {
  foreach {group spec} $::port_groups {
    lassign $spec direction names
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set line "group $group"
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach end [find_timing_paths $side [get_ports $names] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      append line " $check $worst"
    }
    puts $channel $line
  }
}
