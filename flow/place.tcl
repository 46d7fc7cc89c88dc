# setup repair once the cells are legal, with clocks still ideal; hold waits for the tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
source [file join [file dirname [info script]] spares.tcl]
spares::hold
