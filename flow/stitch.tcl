source [file join [file dirname [info script]] spares.tcl]
spares::place
source [file join [file dirname [info script]] scan.tcl]
scan::stitch_chains
