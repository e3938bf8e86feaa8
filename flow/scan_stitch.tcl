# Scan chains by location

source [file join [file dirname [info script]] scan_chains.tcl]

# Place roughly for wire length alone, since every pin is fixed and the
# flow skips this step, then stitch the chains by where the flops lie.
global_placement -skip_io -density [place_density_with_lb_addon]
stitch_scan_chains $::env(SCAN_CHAINS)
