# Placed timing report

source [file join [file dirname [info script]] timing_report.tcl]

write_timing_report 3_place
