# Decision partition, scan shift mode

# Core clock at the tester's shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
source [file join [file dirname [info script]] common.sdc]

# Derate the typical-only profile memories
# Their view is typical only, and the kit's cells are about 1.45 times slower at SS and 0.75 times
# as fast at FF. The timer takes this derate in place of the design's 5%, so each value is the
# corner scale times the OCV factor (1.45 x 1.05 late, 0.75 x 0.95 early) at every corner.
set_timing_derate -late 1.5225 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.7125 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold scan enable on, because this mode shifts every chain
set_case_analysis 1 [get_ports scan_en]

# Top-level drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port runs straight between a register and the pin, so a crossing is one register-to-register
# path. The top's side takes half of the period as this level's external delay, which leaves the
# partition the other half less the setup uncertainty. Both halves are over twice what the longest
# wire on either side needs at SS (the event bus and credits of bank 3 at the top, about 250 um).
set top_share [expr {round(0.5 * $period)}]

# Reset from the top's reset stage
set_input_delay {*}$core -max $top_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Results from the banks and their credits
set results [get_ports {res0_valid res0_data[*] res1_valid res1_data[*] res2_valid res2_data[*] res3_valid res3_data[*]}]
set_input_delay {*}$core -max $top_share $results
set_input_delay {*}$core -min 0 $results
set credits [get_ports {resc0_valid resc1_valid resc2_valid resc3_valid}]
set_output_delay {*}$core -max $top_share $credits
set_output_delay {*}$core -min 0 $credits

# Corrections to the banks
set corrections [get_ports {cor0_valid cor0_data[*] cor1_valid cor1_data[*] cor2_valid cor2_data[*] cor3_valid cor3_data[*]}]
set_output_delay {*}$core -max $top_share $corrections
set_output_delay {*}$core -min 0 $corrections

# Decisions to the return queues
set returns [get_ports {ret_valid[*] ret_data[*]}]
set_output_delay {*}$core -max $top_share $returns
set_output_delay {*}$core -min 0 $returns

# Profile access
set profile_inputs [get_ports {prf_valid prf_op[*] prf_addr[*] prf_wdata[*]}]
set profile_outputs [get_ports {prf_done prf_rdata[*] prf_ready}]
set_input_delay {*}$core -max $top_share $profile_inputs
set_input_delay {*}$core -min 0 $profile_inputs
set_output_delay {*}$core -max $top_share $profile_outputs
set_output_delay {*}$core -min 0 $profile_outputs

# Scan chains
set_input_delay {*}$core -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
