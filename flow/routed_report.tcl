# Routed timing at each corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] timing_report.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]

# Extract with the kit's one set of rules, and read the result into each
# corner, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_OUT)
}
write_timing_report 6_final
report_design_area
