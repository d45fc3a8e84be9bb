source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
source [file join [file dirname [info script]] .. flow clock_latency.tcl]

# LIMITS
# Skew is the spread of one clock's register and SRAM clock pins at one corner. Insertion is the latest
# of them. The two clocks are timed as synchronous, so their mean register latencies must also agree.
# The skew limit is the tree builder's aim (CTS_MAX_SKEW) and a reserve for routing. The builder balances
# on estimated wires. From that estimate after the tree to the routed extraction, the registers' spread
# grew by 0.026 ns in 1.0 and 0.124 ns in 2.0 (both at slow), so the reserve is the larger, rounded up.
set tree_skew_aim $::env(CTS_MAX_SKEW)
set routing_reserve 0.13
set skew_limit [expr {$tree_skew_aim + $routing_reserve}]
set insertion_limit 2.00

# The cfg_clk delay buffers bring the two clocks' mean register latencies together on the same estimated
# wires, to the builder's aim, so the routed balance gets the same reserve. On the routed 2.0 tree the
# core_clk registers came 0.146 ns earlier than the estimate at slow and cfg_clk's stayed, so the gap there
# reads about 0.21 ns, which the reserve covers; every path between the clocks is timed by sign-off.
set balance_limit [expr {$tree_skew_aim + $routing_reserve}]
set related_clocks {core_clk cfg_clk}

# A layout whose cfg_clk chain is trimmed on the routed extraction is held to the builder's aim alone.
if {[info exists ::env(CLOCK_BALANCE_LIMIT)] && $::env(CLOCK_BALANCE_LIMIT) ne ""} {
  set balance_limit $::env(CLOCK_BALANCE_LIMIT)
}

# SRAM CLOCK SCHEDULE
# Where the SRAM clock pins are scheduled ahead of the registers (the 140 MHz grade), skew is the spread of
# the registers alone. Each SRAM's A_CLK must then lead the earliest register that its read data reaches
# by at least advance_minimum, the least lead that leaves the read 0.2 ns at slow, and by at most the
# advance and its tolerance. At fast it must lead too. The tree builder makes the lead by delaying the
# registers, so the insertion limit grows by the advance.
set advance 0.0
if {[info exists ::env(SRAM_CLOCK_ADVANCE)]} {
  set advance $::env(SRAM_CLOCK_ADVANCE)
  set insertion_limit [expr {$insertion_limit + $advance}]
}
set advance_minimum 0.69
set advance_tolerance 0.15

proc rise_latency {pin clock_name corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 951 "No clock arrival of $clock_name at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

# ROUTED PARASITICS
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_SPEF_STEM)_$corner.spef
}

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# LATENCIES
set failures {}
set means {}
set lines {}
foreach clock_name $related_clocks {
  dict for {corner figures} [clock_latencies $clock_name] {
    set registers [dict get $figures registers]
    set macros [dict get $figures macros]
    set all [lsort -real [concat $registers $macros]]
    if {$advance > 0.0} {
      set all [lsort -real $registers]
    }
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    set insertion [lindex $all end]
    dict set means $corner $clock_name [mean $registers]
    set macro_text "-"
    if {[llength $macros]} {
      set macro_text [format "%.3f to %.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    lappend lines [format "%-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f   %s" $clock_name $corner [llength $registers] \
        [lindex $all 0] [mean $registers] $insertion $skew $macro_text]
    if {$skew > $skew_limit} {
      lappend failures [format "%s at %s: skew %.3f ns over %.3f ns" $clock_name $corner $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s at %s: insertion %.3f ns over %.2f ns" $clock_name $corner $insertion $insertion_limit]
    }
  }
}

# LEAD OF EACH SRAM OVER ITS CAPTURE REGISTERS
set lead_lines {}
if {$advance > 0.0} {
  foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
    set name [get_full_name $sram]
    # Read data reaches its registers directly or through repair buffers.
    set captures {}
    set drivers [get_pins $name/A_DOUT*]
    for {set depth 0} {$depth < 4 && [llength $drivers]} {incr depth} {
      set next {}
      foreach driver $drivers {
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set cell [get_full_name [$load instance]]
          set clock_pin [get_pins -quiet $cell/CLK]
          if {[llength $clock_pin]} {
            lappend captures $clock_pin
          } else {
            lappend next {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
          }
        }
      }
      set drivers $next
    }
    if {[llength $captures] == 0} {
      lappend failures "$name: no register takes its read data"
      continue
    }
    foreach corner {slow fast} {
      set sram_latency [rise_latency [get_pins $name/A_CLK] core_clk $corner]
      set earliest [tcl::mathfunc::min {*}[lmap pin $captures { rise_latency $pin core_clk $corner }]]
      set lead [expr {$earliest - $sram_latency}]
      lappend lead_lines [format "%-42s %-6s %7.3f %7.3f %7.3f" $name $corner $sram_latency $earliest $lead]
      if {$lead <= 0.0 || ($corner eq "slow" && ($lead < $advance_minimum || $lead > $advance + $advance_tolerance))} {
        lappend failures [format "%s at %s: A_CLK leads its capture registers by %.3f ns, scheduled %.2f ns, at least %.2f" \
            $name $corner $lead $advance $advance_minimum]
      }
    }
  }
}

# REPORT
puts "CLOCKS"
puts "Parasitics [file tail $::env(CLOCK_SPEF_STEM)]_slow.spef and [file tail $::env(CLOCK_SPEF_STEM)]_fast.spef on $::env(CLOCK_DB)"
puts [format "Skew and balance limit %.3f ns (tree builder's aim %.3f ns and routing reserve %.3f ns), insertion limit %.2f ns" \
    $skew_limit $tree_skew_aim $routing_reserve $insertion_limit]
puts [format "Balance limit %.3f ns" $balance_limit]
puts [format "Utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" \
    [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]
puts ""
puts "clock     corner  flops     min    mean     max    skew   SRAM pins"
foreach line $lines { puts $line }
puts ""
dict for {corner clocks} $means {
  set gap [expr {[dict get $clocks core_clk] - [dict get $clocks cfg_clk]}]
  puts [format "Mean latency at %s: core_clk - cfg_clk = %.3f ns" $corner $gap]
  if {abs($gap) > $balance_limit} {
    lappend failures [format "clocks at %s: mean latencies %.3f ns apart, over %.3f ns" $corner [expr {abs($gap)}] $balance_limit]
  }
}
puts ""
if {[llength $lead_lines]} {
  puts "SRAM                                       corner   A_CLK capture    lead"
  foreach line $lead_lines { puts $line }
  puts ""
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS skew, insertion and balance within limits"
