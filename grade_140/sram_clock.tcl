# SRAM CLOCK SCHEDULE
# A read takes 6.9 ns of the 7.14 ns period at slow, so every SRAM clock pin is built SRAM_CLOCK_ADVANCE ns
# ahead of the registers' tree. Both ports of an SRAM keep one clock, as in release 1.0.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] \
    -filter "name == A_CLK || name == B_CLK"]
if {[llength $sram_clock_pins] != 16} {
  utl::error FLW 941 "[llength $sram_clock_pins] SRAM clock pins found, not 16."
}
set_clock_latency [expr {-$::env(SRAM_CLOCK_ADVANCE)}] $sram_clock_pins
puts "SRAM clock schedule: [llength $sram_clock_pins] pins $::env(SRAM_CLOCK_ADVANCE) ns ahead of the registers"
