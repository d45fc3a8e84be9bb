source [file join [file dirname [info script]] .. grade_140 clock_root.tcl]
source [file join [file dirname [info script]] .. grade_140 sram_clock.tcl]
