# Before the clock tree

source [file join [file dirname [info script]] macro_clocks.tcl]

detach_macro_clocks
