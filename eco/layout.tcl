source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ECO_HOOKS)
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# START
# Both corners are timed on the extraction of the routed 1.0 layout.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
}

source [file join [file dirname [info script]] figures.tcl]
figures start

# Names of the netlist are written as in Verilog; the database escapes the brackets of bit names.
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

proc place_of {inst} {
  if {[dict exists $::location $inst]} {
    return [dict get $::location $inst]
  }
  return [center $inst]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} $master]}]
}

source $::env(ECO_PATCH)
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# NEW CELLS AND NETS
# Every new cell gets a net on each output. A reference to the layout keeps its list of equal nets, and
# the one nearest to the cell is chosen once the cell's place is known.
set new_cells {}
set references {}
set tie_count 0

proc new_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc connect_reference {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {[dict exists $reference net]} {
    $iterm connect [new_net [dict get $reference net]]
  } elseif {[dict exists $reference layout]} {
    set nets [lmap name [dict get $reference layout] {find_net $name}]
    if {"NULL" in $nets} {
      utl::error ECO 1 "a net of [dict get $reference layout] is not in the layout"
    }
    $iterm connect [lindex $nets 0]
    lappend ::references [list $iterm $nets]
  } elseif {[dict exists $reference constant]} {
    set master [expr {[dict get $reference constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {[dict get $reference constant] ? "L_HI" : "L_LO"}]
    incr ::tie_count
    set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::tie_count]
    set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
    [$tie findITerm $output] connect $net
    $iterm connect $net
    lappend ::new_cells $tie
  }
}

foreach entry [concat [dict get $patch cells] [dict get $patch registers]] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    utl::error ECO 2 "no cell [dict get $entry master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $entry name]]]
  lappend new_cells $inst
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference clock]} continue
    connect_reference $inst $pin $reference
  }
}

# REWIRED PINS
set old_nets {}
foreach entry [dict get $patch rewire] {
  set inst [find_inst [dict get $entry instance]]
  set iterm [$inst findITerm [dict get $entry pin]]
  set old [$iterm getNet]
  $iterm disconnect
  connect_reference $inst [dict get $entry pin] [dict get $entry to]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}
puts "ECO: [llength $new_cells] cells added, [llength [dict get $patch rewire]] pins rewired"

# DEAD LOGIC
# Gates and buffers whose outputs no longer reach a load go, and then those that fed only them.
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_sequential $inst]} continue
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input getIoType] ne "OUTPUT" && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        lappend old_nets $input_net
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] dead cells removed"
set report [open $::env(ECO_REPORT_DIR)/removed_cells.txt w]
puts $report [join $removed "\n"]
close $report

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, found by a few rounds of averaging
# from the placed cells of the layout.
set location {}
foreach inst $new_cells {
  dict set location $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $location $neighbour]} {
          set point [dict get $location $neighbour]
          if {$point eq {}} continue
        } else {
          set point [center $neighbour]
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      dict set location $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# The nearest of the equal layout nets: the one with a pin closest to the cell.
foreach pair $references {
  lassign $pair iterm nets
  if {[llength $nets] < 2} continue
  set point [dict get $location [$iterm getInst]]
  set best ""
  foreach net $nets {
    foreach other [$net getITerms] {
      set gap [distance $point [center [$other getInst]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  $iterm disconnect
  $iterm connect $best
}

# CLOCK OF THE NEW REGISTERS
# The new registers take the core clock ungated, as the new netlist gives it. Each goes on the nearest leaf of
# the ungated core_clk tree that has room under the fanout limit and clocks no macro. Where no such leaf lies
# within 100 um, a leaf buffer like its neighbour's is added on the neighbour's parent net.
set max_fanout 8
set reach [expr {100 * $units}]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*core_clk [$net getName]]} continue
  set driver ""
  set macro 0
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] isBlock]} {
      set macro 1
    } elseif {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set flops 1
    }
  }
  if {$driver ne "" && $flops && !$macro} {
    lappend leaves [list $net $driver]
  }
}
set leaf_count 0
foreach entry [dict get $patch registers] {
  set inst [find_inst [dict get $entry name]]
  set point [dict get $location $inst]
  set best ""
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net driver
    set gap [distance $point [place_of $driver]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $leaf
      set nearest_gap $gap
    }
    if {[llength [signal_loads $net]] >= $max_fanout} continue
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq "" || $best_gap > $reach} {
    set parent ""
    foreach leaf [lsort -command [list apply {{point a b} {
      expr {[distance $point [place_of [lindex $a 1]]] - [distance $point [place_of [lindex $b 1]]]}
    }} $point] $leaves] {
      set driver [lindex $leaf 1]
      set input [$driver findITerm A]
      if {$input eq "NULL" || [dict exists $location $driver]} continue
      if {[llength [signal_loads [$input getNet]]] < $max_fanout} {
        set parent [$input getNet]
        break
      }
    }
    if {$parent eq ""} {
      utl::error ECO 3 "no parent net of the core_clk tree has room for a leaf buffer"
    }
    incr leaf_count
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $block eco_clknet_leaf_${leaf_count}_core_clk]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    lappend new_cells $buffer
    dict set location $buffer [center $driver]
    set best [list $leaf_net $buffer]
    lappend leaves $best
    puts "ECO: leaf buffer [$buffer getName] added on [$parent getName] beside [$driver getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
}

# SCAN CHAINS
# The new registers of one group are chained in order of place and put into the chain ahead of the nearest
# core_clk scan flop that is no synchronizer stage, which keeps the chain's ends where they were.
set groups {}
foreach entry [dict get $patch registers] {
  set name [dict get $entry name]
  regsub {\[\d+\].*$} $name {} group
  dict lappend groups $group [find_inst $name]
}
set chain_report [open $::env(ECO_REPORT_DIR)/scan_insertions.txt w]
dict for {group members} $groups {
  set members [lsort -command [list apply {{a b} {
    set pa [dict get $::location $a]
    set pb [dict get $::location $b]
    expr {[lindex $pa 0] + [lindex $pa 1] - [lindex $pb 0] - [lindex $pb 1]}
  }}] $members]
  set first_point [dict get $location [lindex $members 0]]
  set host ""
  foreach inst [$block getInsts] {
    if {[dict exists $location $inst]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match *stage* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *core_clk [$clock getName]]} continue
    set gap [distance $first_point [center $inst]]
    if {$host eq "" || $gap < $host_gap} {
      set host $inst
      set host_gap $gap
    }
  }
  set host_scan_in [$host findITerm SCD]
  set previous [$host_scan_in getNet]
  set enable [[$host findITerm SCE] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [[$inst findITerm Q] getNet]
  }
  $host_scan_in disconnect
  $host_scan_in connect $previous
  puts $chain_report "$group: [llength $members] flops ahead of [$host getName]"
}
close $chain_report

global_connect

# PLACEMENT
# New cells start at their places, and every start cell is locked while they are legalized, so that none
# of them moves. Filler cells give way where a new cell needs room.
foreach inst $new_cells {
  set point [dict get $location $inst]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $location $inst]} continue
  if {[string match FILLER* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_open_edits
set result [eco_place_and_route]
puts "ECO: placed and routed, $result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

write_db $::env(ECO_RESULTS_DIR)/5_eco_patched.odb
