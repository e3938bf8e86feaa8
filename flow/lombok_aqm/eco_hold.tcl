# Hold repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Time the routed wires, read into each corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "eco: before the repair"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Repair setup, then pad the ends that miss hold, on the routed wires. The
# flow's repair before routing saw estimated wires, and a few paths come out
# a few picoseconds short once the clock tree and the long nets are routed.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Route what the repair changed, then fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result as before
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "eco: after the repair"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
