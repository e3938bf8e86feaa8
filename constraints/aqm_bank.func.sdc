# Bank partition, functional mode

# Core clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
source [file join [file dirname [info script]] common.sdc]

# Derate the typical-only register files
# Their view is typical only, and the kit's cells are about 1.45 times slower at SS and 0.75 times
# as fast at FF. The timer takes this derate in place of the design's 5%, so each value is the
# corner scale times the OCV factor (1.45 x 1.05 late, 0.75 x 0.95 early) at every corner.
set_timing_derate -late 1.5225 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.7125 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan enable off, because functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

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

# Event bus and event credits
set events [get_ports {ev_req0_valid ev_req0_data[*] ev_req1_valid ev_req1_data[*] ev_dep_valid ev_dep_data[*]}]
set_input_delay {*}$core -max $top_share $events
set_input_delay {*}$core -min 0 $events
set credits [get_ports {evc_req0 evc_req1 evc_dep}]
set_output_delay {*}$core -max $top_share $credits
set_output_delay {*}$core -min 0 $credits

# Results to the decision lane and their credits
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max $top_share $results
set_output_delay {*}$core -min 0 $results
set_input_delay {*}$core -max $top_share [get_ports resc_valid]
set_input_delay {*}$core -min 0 [get_ports resc_valid]

# Corrections from the decision lane
set corrections [get_ports {cor_valid cor_data[*]}]
set_input_delay {*}$core -max $top_share $corrections
set_input_delay {*}$core -min 0 $corrections

# Management access
set management_inputs [get_ports {mg_valid mg_write mg_index[*] mg_profile[*]}]
set management_outputs [get_ports {mg_done mg_rdata[*] mg_ready}]
set_input_delay {*}$core -max $top_share $management_inputs
set_input_delay {*}$core -min 0 $management_inputs
set_output_delay {*}$core -max $top_share $management_outputs
set_output_delay {*}$core -min 0 $management_outputs

# Static configuration
set configuration [get_ports {cfg_sweep_enable cfg_sweep_interval[*] cfg_ewma_shift[*] cfg_rate_floor[*]}]
set_input_delay {*}$core -max $top_share $configuration
set_input_delay {*}$core -min 0 $configuration

# Scan chains
set_input_delay {*}$core -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
