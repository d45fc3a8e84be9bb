# CFG_CLK BALANCE ON THE ROUTED TREE
# The cfg_clk delay chain is sized on the placement estimate after the tree is built, and the routed 2.0 tree
# came out with cfg_clk's mean register latency 0.213 ns behind core_clk's at slow, past the builder's aim of
# 0.15 ns. Here the chain is trimmed on the routed extraction: buffers nearest the port are taken out, or
# more are put in, by the count that brings the larger gap of the two corners closest to zero. One step is
# the chain's own mean stage delay at each corner, read from the same extraction.
source [file join [file dirname [info script]] .. flow clock_latency.tcl]

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_aim 0.15

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp {\(cfg_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 951 "No cfg_clk arrival at $pin on $corner."
}

# The chain in order from the port: each buffer drives the next one's input alone.
set port_net [[$balance_block findBTerm cfg_clk] getNet]
set chain {}
set net $port_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match cfg_clk_delay* [$inst getName]]} break
  lappend chain $inst
  set net [[$inst findITerm X] getNet]
}
if {[llength $chain] < 2} {
  utl::error FLW 952 "The cfg_clk delay chain has [llength $chain] buffers; the balance needs two or more."
}

set core [clock_latencies core_clk]
set cfg [clock_latencies cfg_clk]
set gaps {}
set steps {}
foreach corner {slow fast} {
  dict set gaps $corner [expr {[mean [dict get $core $corner registers]] - [mean [dict get $cfg $corner registers]]}]
  set first [pin_arrival [get_pins [[lindex $chain 0] getName]/X] $corner]
  set last [pin_arrival [get_pins [[lindex $chain end] getName]/X] $corner]
  dict set steps $corner [expr {($last - $first) / ([llength $chain] - 1)}]
}
puts [format "ECO balance: %d delay buffers, core_clk - cfg_clk %+.3f ns at slow, %+.3f ns at fast, step %.3f / %.3f ns" \
    [llength $chain] [dict get $gaps slow] [dict get $gaps fast] [dict get $steps slow] [dict get $steps fast]]

# Count of buffers to add (positive) or take out (negative), the chain keeping one buffer at least.
set best_change 0
set best_gap [tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $gaps $corner])} }]]
for {set change [expr {1 - [llength $chain]}]} {$change <= 8} {incr change} {
  set worst [tcl::mathfunc::max {*}[lmap corner {slow fast} {
    expr {abs([dict get $gaps $corner] - $change * [dict get $steps $corner])}
  }]]
  if {$worst < $best_gap - 0.005} {
    set best_gap $worst
    set best_change $change
  }
}
puts [format "ECO balance: change of %+d buffers, expected worst gap %.3f ns (aim %.2f ns)" $best_change $best_gap $balance_aim]

# Out: the port net takes over the second buffer's input and the first buffer goes with its output net.
for {set i 0} {$i < -$best_change} {incr i} {
  set first [lindex $chain 0]
  set second [lindex $chain 1]
  set old_net [[$first findITerm X] getNet]
  $first setDoNotTouch 0
  $second setDoNotTouch 0
  $old_net setDoNotTouch 0
  [$second findITerm A] disconnect
  [$first findITerm A] disconnect
  [$second findITerm A] connect $port_net
  odb::dbInst_destroy $first
  odb::dbNet_destroy $old_net
  $second setDoNotTouch 1
  set chain [lrange $chain 1 end]
}

# In: new buffers between the port and the chain, beside it.
lassign [[lindex $chain 0] getLocation] chain_x chain_y
for {set i 0} {$i < $best_change} {incr i} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$port_net getName]] \
      -location [list [expr {double($chain_x) / $balance_dbu}] [expr {double($chain_y) / $balance_dbu + 3.78}]] \
      -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch $buffer
}
set ::eco_balance_change $best_change
