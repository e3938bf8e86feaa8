# Scan insertion after the floorplan

source [file join [file dirname [info script]] scan_chains.tcl]

# Swap the flops, then stitch by name until placement gives locations
swap_to_scan_flops
stitch_scan_chains $::env(SCAN_CHAINS)
