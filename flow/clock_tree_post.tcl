# After the clock tree

source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# Put the macros back on the register tree
attach_macro_clocks

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
write_timing_report 4_cts
