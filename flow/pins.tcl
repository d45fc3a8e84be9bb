set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch_side 2.52     ;# six Metal3 tracks
set pitch_south 2.88    ;# six Metal2 tracks

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins go along one edge from start, step apart, each on the nearest free track.
proc place_row {names layer edge start step} {
  set block [ord::get_db_block]
  set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set position $start
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    } elseif {$edge eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $die_right $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# CHANNEL B AND SPINE BY QUERY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc box_of {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  utl::error FLW 902 "No macro matches $pattern."
}
set dbu_to_um [expr {1.0 / $dbu}]

# A layout may name its own macros for the stream channels and the spine as PIN_CHANNELS: the lower and
# the upper macro of the pixel channel on the west edge and of the candidate channel on the east edge,
# then the macros whose inner edges bound the spine.
set channels {*luma_lines* *bank_r7_even* *score_lines* *bank_r7_odd* *luma_lines* *score_lines*}
if {[info exists ::env(PIN_CHANNELS)] && $::env(PIN_CHANNELS) ne ""} {
  set channels $::env(PIN_CHANNELS)
}
lassign [lmap pattern $channels { box_of $macros $pattern }] west_lower west_upper east_lower east_upper spine_west spine_east
set west_channel_b [expr {([$west_lower yMax] + [$west_upper yMin]) / 2.0 * $dbu_to_um}]
set east_channel_b [expr {([$east_lower yMax] + [$east_upper yMin]) / 2.0 * $dbu_to_um}]
set spine_middle [expr {([$spine_west xMax] + [$spine_east xMin]) / 2.0 * $dbu_to_um}]

# PIXEL STREAM, west edge at channel B
set pixel [concat [bus s_axis_pix_tdata 24] s_axis_pix_tuser s_axis_pix_tlast s_axis_pix_tvalid s_axis_pix_tready]
place_row $pixel Metal3 west [expr {$west_channel_b - $pitch_side * ([llength $pixel] - 1) / 2.0}] $pitch_side

# CANDIDATE STREAM, east edge at channel B
set cand [concat [bus m_axis_cand_tdata 32] m_axis_cand_tlast m_axis_cand_tvalid m_axis_cand_tready]
place_row $cand Metal3 east [expr {$east_channel_b - $pitch_side * ([llength $cand] - 1) / 2.0}] $pitch_side

# CLOCKS AND RESETS, south edge at the middle of the spine
set clocks {core_rst_n core_clk cfg_clk cfg_rst_n}
set clock_step [expr {2 * $pitch_south}]
place_row $clocks Metal2 south [expr {$spine_middle - $clock_step * ([llength $clocks] - 1) / 2.0}] $clock_step

# REGISTERS AND INTERRUPT, south edge west of the clocks
set axil [concat [bus s_axil_awaddr 8] s_axil_awvalid s_axil_awready \
    [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 8] s_axil_arvalid s_axil_arready \
    [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready irq]
set axil_end [expr {$spine_middle - $clock_step * [llength $clocks]}]
place_row $axil Metal2 south [expr {$axil_end - $pitch_south * ([llength $axil] - 1)}] $pitch_south

# SCAN, south edge east of the clocks
set scan [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
place_row $scan Metal2 south [expr {$spine_middle + $clock_step * [llength $clocks]}] $pitch_south
