# the spares join the netlist before global placement, then the read-data flops are fixed at their SRAM pins
source [file join [file dirname [info script]] spares.tcl]
spares::add
source [file join [file dirname [info script]] macro_registers.tcl]
