source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
