source [file join [file dirname [info script]] stack_cuts.tcl]
source [file join [file dirname [info script]] antennas.tcl]
