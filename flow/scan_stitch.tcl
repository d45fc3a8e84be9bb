set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(40.0 * $dbu)}]

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates and single-input cells to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE}} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 921 "The clock of [$inst getName] leads to no clock port."
  }
  dict lappend flops $port $inst
}

# First stages of synchronizers take an asynchronous port at D, behind port buffers at most, and must not end a chain.
set first_stages {}
set nets [lmap port $::env(SCAN_ASYNC_INPUTS) { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend first_stages $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

# CHAINS BY LOCATION
# Flops are taken in bands running east and west in turn, and each clock's run is cut into its chains.
set scan_mode [net_of $block scan_mode]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_4]
set chain 0
foreach {port count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $port]} {
    utl::error FLW 922 "No scan flop is clocked from $port."
  }
  set keyed [lmap inst [dict get $flops $port] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set total [llength $ordered]

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    if {[lindex $members end] in $first_stages && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # The chain's head sits behind a port buffer of its own, since the port buffers of placement saw no load.
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [net_of $block "scan_in\[$chain\]"]
    [$buffer findITerm X] connect $previous
    $buffer setDoNotTouch 1
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] \
        [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # The RTL ties each scan output low. The tie goes, and the chain's tail reaches the port through an AND with
    # scan_mode and a port buffer, since the port buffers of placement saw only the tie.
    set scan_out [net_of $block "scan_out\[$chain\]"]
    foreach iterm [$scan_out getITerms] {
      set tie [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $scan_out
    $buffer setDoNotTouch 1
    set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    foreach inst [list $gate $buffer] {
      $inst setLocation [expr {min(max([$pin xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] \
          [[$block getCoreArea] yMin]
      $inst setPlacementStatus PLACED
    }

    puts "Scan chain $chain on $port: [llength $members] flops"
    incr chain
  }
}

# The scan output gates are new cells, so their supply pins are joined to the grid's nets.
global_connect
