source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ECO_HOOKS)
set db [ord::get_db]

# START
# On the routed 2.0 layout both corners are timed on its extraction. On the placed layout (CI) the change
# is only made, for its equivalence check, and nothing is routed.
set routed [expr {$::env(ECO_STAGE) eq "routed"}]
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
  }
  source $::env(ECO_FIGURES)
  figures start
  eco_open_edits
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

source $::env(ECO_PATCH)

# FREE SPARES
# A spare gate is free while its output drives nothing, a spare flop while its D input is tied.
set free_gates {}
set free_flops {}
set tie_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_tie_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $master [list [$iterm getNet] [center $inst]]
      }
    }
    continue
  }
  if {![string match spare_* $name]} continue
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_tie_net_* [$data getName]]} continue
    set clock [expr {[string match spare_cfg_flop_* $name] ? "cfg_clk" : "core_clk"}]
    dict lappend free_flops $clock $inst
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set busy 1
    }
  }
  if {!$busy} {
    dict lappend free_gates $master $inst
  }
}

# PLACES OF THE PATCH
# Each element of the patch goes to the free spare of its type nearest to the layout cells that it
# connects to. Registers are placed first, then gates in the order of the patch, and a gate's place
# also counts the spares already chosen for its neighbours.
proc layout_points {reference} {
  set points {}
  if {[dict exists $reference layout]} {
    foreach name [dict get $reference layout] {
      set net [find_net $name]
      foreach iterm [$net getITerms] {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  return $points
}

proc take_nearest {pool_name key point} {
  upvar $pool_name pool
  if {![dict exists $pool $key] || [llength [dict get $pool $key]] == 0} {
    utl::error ECO 101 "no free spare $key is left: the change needs a new cell"
  }
  set best ""
  foreach inst [dict get $pool $key] {
    set gap [distance $point [center $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  dict set pool $key [lsearch -all -inline -not -exact [dict get $pool $key] $best]
  return $best
}

# Loads of the patch's own nets: rewired pins and the new registers' inputs.
set net_loads {}
foreach entry [dict get $patch rewire] {
  set to [dict get $entry to]
  if {[dict exists $to net]} {
    dict lappend net_loads [dict get $to net] [center [find_inst [dict get $entry instance]]]
  }
}

set register_spare {}
foreach entry [dict get $patch registers] {
  set points {}
  dict for {pin reference} [dict get $entry pins] {
    lappend points {*}[layout_points $reference]
  }
  foreach rewired [dict get $patch rewire] {
    if {[string match "u_axil_regs.*" [dict get $rewired instance]]} {
      lappend points [center [find_inst [dict get $rewired instance]]]
    }
  }
  set spare [take_nearest free_flops [dict get $entry clock] [mean_point $points]]
  dict set register_spare [dict get $entry name] $spare
  puts "ECO: register [dict get $entry name] on [$spare getName] at [center $spare]"
}

set gate_spare {}
set spare_of_net {}
foreach entry [dict get $patch gates] {
  set points {}
  dict for {pin reference} [dict get $entry pins] {
    lappend points {*}[layout_points $reference]
    if {[dict exists $reference net] && [dict exists $net_loads [dict get $reference net]]} {
      lappend points {*}[dict get $net_loads [dict get $reference net]]
    }
    if {[dict exists $reference register_q]} {
      lappend points [center [dict get $register_spare [dict get $reference register_q]]]
    }
  }
  if {[llength $points] == 0} {
    set points [list [center [find_inst [dict get [lindex [dict get $patch rewire] 0] instance]]]]
  }
  set spare [take_nearest free_gates [dict get $entry master] [mean_point $points]]
  dict set gate_spare [dict get $entry name] $spare
  puts "ECO: gate [dict get $entry name] ([dict get $entry master]) on [$spare getName] at [center $spare]"
}

# CONNECTIONS
# Inputs leave their tie nets, outputs get the patch's nets, and a reference to several equal layout nets
# takes the one with a pin nearest to the spare.
set touched {}
set cut_ties {}

proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc reference_net {reference point} {
  if {[dict exists $reference net]} {
    return [patch_net [dict get $reference net]]
  }
  if {[dict exists $reference register_q]} {
    set spare [dict get $::register_spare [dict get $reference register_q]]
    return [[$spare findITerm Q] getNet]
  }
  if {[dict exists $reference constant]} {
    set kind [expr {[dict get $reference constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best ""
    foreach tie [dict get $::tie_nets $kind] {
      lassign $tie net place
      set gap [distance $point $place]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    return $best
  }
  # Among equal nets, one whose driver has room under the library's fanout limit of eight.
  set best ""
  foreach name [dict get $reference layout] {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error ECO 102 "net $name of the patch is not in the layout"
    }
    set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads >= 8} continue
    foreach iterm [$net getITerms] {
      set gap [distance $point [center [$iterm getInst]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 104 "every net of [dict get $reference layout] is at the fanout limit: the change needs a new buffer"
  }
  return $best
}

# Spares are held dont_touch against the flow's repairs, so the hold is lifted for the edit alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_tie_net_* [$old getName]]} {
      lappend ::cut_ties "[$old getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

foreach entry [dict get $patch gates] {
  set spare [dict get $gate_spare [dict get $entry name]]
  set point [center $spare]
  dict for {pin reference} [dict get $entry pins] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 103 "[$spare getName] has no pin $pin"
    }
    reconnect $iterm [reference_net $reference $point]
  }
}

foreach entry [dict get $patch registers] {
  set spare [dict get $register_spare [dict get $entry name]]
  set point [center $spare]
  dict for {pin reference} [dict get $entry pins] {
    set iterm [$spare findITerm $pin]
    set net [reference_net $reference $point]
    if {[$iterm getNet] ne $net} {
      reconnect $iterm $net
    }
  }
}

set rewired {}
foreach entry [dict get $patch rewire] {
  set inst [find_inst [dict get $entry instance]]
  set iterm [$inst findITerm [dict get $entry pin]]
  reconnect $iterm [reference_net [dict get $entry to] [center $inst]]
  lappend rewired "[$inst getName]/[dict get $entry pin]"
}

# A spare's output that drives nothing after the change would be a floating net: none may be left.
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    puts "ECO: net [$net getName] keeps only its driver"
  }
}

set report [open $::env(ECO_REPORT_DIR)/spares_used.txt w]
dict for {name spare} $register_spare {
  puts $report "register $name [$spare getName] [[$spare getMaster] getName] [center $spare]"
}
dict for {name spare} $gate_spare {
  puts $report "gate $name [$spare getName] [[$spare getMaster] getName] [center $spare]"
}
close $report
set report [open $::env(ECO_REPORT_DIR)/tie_cuts.txt w]
puts $report [join $cut_ties "\n"]
close $report
set report [open $::env(ECO_REPORT_DIR)/rewired.txt w]
puts $report [join $rewired "\n"]
close $report
set report [open $::env(ECO_REPORT_DIR)/touched_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
puts "ECO: [dict size $register_spare] spare flops and [dict size $gate_spare] spare gates used, [llength $cut_ties] tie pins cut, [dict size $touched] nets touched"

# ROUTING
# Every cell is locked, so that the edit session routes the touched nets and moves nothing.
if {$routed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set result [eco_place_and_route]
  puts "ECO: routed, $result"
  figures routed

  set violations [check_antennas]
  puts "ECO: $violations antenna violations"
  if {$violations} {
    utl::error ECO 110 "the routed change breaks the antenna rule on $violations nets"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(ECO_RESULTS_DIR)/$::env(ECO_OUT_DB)
