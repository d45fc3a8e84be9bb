# SPARE CELLS
# Spares for later metal-only changes: the types and counts of the release 1.1 change with a quarter more,
# and six flops for the register block. They are created after global placement, in a grid around the
# units they are likely to serve, and detailed placement makes them legal. Gate and buffer inputs are tied
# low, each tie cell driving at most eight pins. The flops join the scan chains on ungated leaves of their
# clock, with D tied low and reset tied inactive.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists spare_types]} {
  set spare_types {
    sg13g2_sdfrbpq_1 30
    sg13g2_buf_8 3  sg13g2_buf_4 3  sg13g2_buf_2 4  sg13g2_buf_1 22
    sg13g2_inv_1 39  sg13g2_o21ai_1 19  sg13g2_a21oi_1 18  sg13g2_nand3_1 18  sg13g2_a22oi_1 15
    sg13g2_nand2_1 14  sg13g2_a21o_1 13  sg13g2_nor3_1 12  sg13g2_a221oi_1 8  sg13g2_nand4_1 8
    sg13g2_nand2b_1 4  sg13g2_and2_1 3  sg13g2_and4_1 3  sg13g2_nor2_1 3  sg13g2_nor2b_1 3  sg13g2_xor2_1 2
    sg13g2_tielo 5  sg13g2_tiehi 5
  }
}

# Units and their shares: most of the set around the candidate list and the register block, where the
# release 1.1 change went, and the rest around the other units, spread over a box of the given size.
# A share is rounded down, so a type of fewer than ten cells stays whole in the first group.
if {![info exists groups]} {
  set groups {
    {u_cand_list u_axil_regs} 0.6 600 400
    {u_pix_front} 0.1 200 200
    {u_vote_gen} 0.1 200 200
    {u_score_path} 0.1 200 200
    {u_nms} 0.1 200 200
  }
}

proc unit_center {block prefixes} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "No cell of [join $prefixes {, }] for the spare cells."
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set core [$block getCoreArea]
proc clamp {value low high} { expr {min(max($value, $low), $high)} }

# PLACES
# Each group gets its share of every type, the first group the remainder. Cells go on a grid over the
# group's box in the order they are made, so every type is spread over the box.
set places {}
set group_index 0
foreach {prefixes share width height} $groups {
  lassign [unit_center $block $prefixes] center_x center_y
  set members {}
  dict for {master count} $spare_types {
    set own [expr {int(floor($count * $share))}]
    if {$group_index == 0} {
      set own $count
      foreach {other_prefixes other_share other_width other_height} [lrange $groups 4 end] {
        set own [expr {$own - int(floor($count * $other_share))}]
      }
    }
    for {set i 0} {$i < $own} {incr i} { lappend members $master }
  }
  set columns [expr {max(1, int(ceil(sqrt([llength $members] * $width / double($height)))))}]
  set rows [expr {int(ceil([llength $members] / double($columns)))}]
  set index 0
  foreach master $members {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$center_x + (($column + 0.5) / $columns - 0.5) * $width * $dbu}]
    set y [expr {$center_y + (($row + 0.5) / max(1, $rows) - 0.5) * $height * $dbu}]
    lappend places [list $master [clamp $x [$core xMin] [expr {[$core xMax] - 20 * $dbu}]] \
        [clamp $y [$core yMin] [expr {[$core yMax] - 10 * $dbu}]]]
    incr index
  }
  incr group_index
}

# Flops for the register block sit beside it on cfg_clk, three to a row, 20 um apart.
if {![info exists cfg_flop_count]} {
  set cfg_flop_count 6
}
set cfg_rows [expr {($cfg_flop_count + 2) / 3}]
lassign [unit_center $block {u_axil_regs}] center_x center_y
for {set i 0} {$i < $cfg_flop_count} {incr i} {
  lappend places [list cfg_flop [expr {$center_x + ($i % 3 - 1) * 20 * $dbu}] \
      [expr {$center_y + ($i / 3 - ($cfg_rows - 1) / 2.0) * 20 * $dbu}]]
}

# CELLS
set clock_nets [dict create sg13g2_sdfrbpq_1 [[$block findBTerm core_clk] getNet] cfg_flop [[$block findBTerm cfg_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
# The hook runs inside a procedure, so the tie cells' running state is global.
set ::spare_ties 0
set ::spare_tie_nets {}
set ::spare_tie_loads {}

# A tie cell of each kind near the pins that it serves, a new one after every eight pins.
proc tie_pin {iterm master x y} {
  set kind [$master getName]
  if {![dict exists $::spare_tie_loads $kind] || [dict get $::spare_tie_loads $kind] >= 8} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block $master "spare_tie_$::spare_ties"]
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_tie_net_$::spare_ties"]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} { $output connect $net }
    }
    $tie setDoNotTouch 1
    dict set ::spare_tie_nets $kind $net
    dict set ::spare_tie_loads $kind 0
    incr ::spare_ties
  }
  $iterm connect [dict get $::spare_tie_nets $kind]
  dict incr ::spare_tie_loads $kind
}

set counts {}
foreach place $places {
  lassign $place kind x y
  set clock_net NULL
  if {[dict exists $clock_nets $kind]} {
    set clock_net [dict get $clock_nets $kind]
  }
  set master_name [expr {$kind eq "cfg_flop" ? "sg13g2_sdfrbpq_1" : $kind}]
  set master [$db findMaster $master_name]
  dict incr counts $kind
  set name [expr {$kind eq "cfg_flop" ? "spare_cfg_flop_[dict get $counts $kind]" : "spare_${kind}_[dict get $counts $kind]"}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      switch $pin {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $scan_enable }
        RESET_B { tie_pin $iterm $tie_high_master $x $y }
        D { tie_pin $iterm $tie_low_master $x $y }
      }
    } else {
      tie_pin $iterm $tie_low_master $x $y
    }
  }
  # The tree builder must be free to use the flops, so only the other spares are held.
  if {$master_name ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spares: %d cells and %d tie cells for their inputs, %.0f um2" [llength $places] $::spare_ties $area]
