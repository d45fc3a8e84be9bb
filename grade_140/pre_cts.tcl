source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
