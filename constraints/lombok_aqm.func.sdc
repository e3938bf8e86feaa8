# Lombok-AQM top level, functional mode

# Core clock and APB clock
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
source [file join [file dirname [info script]] common.sdc]

# Hold the test controls off, because functional mode never shifts and never bypasses the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ingress requests
set ingress_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set ingress_outputs [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core -max 530 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 530 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Decisions
set decisions [get_ports {dec0_valid dec0_data[*] dec1_valid dec1_data[*]}]
set_output_delay {*}$core -max 590 $decisions
set_output_delay {*}$core -min 0 $decisions

# Departures
set departure_inputs [get_ports {dep_valid dep_data[*]}]
set_input_delay {*}$core -max 640 $departure_inputs
set_input_delay {*}$core -min 0 $departure_inputs
set_output_delay {*}$core -max 640 [get_ports dep_ready]
set_output_delay {*}$core -min 0 [get_ports dep_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports
# Functional mode holds scan_en at 0, so the scan ports carry no data and
# stay static to the core. Like the resets, they count from the clock's
# source and keep only the bound below. The shift mode times them against
# the tester.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk 0 $core_scan_inputs
set_output_delay -clock clk 0 $core_scan_outputs
set_input_delay -clock pclk 0 [get_ports {scan_in[7]}]
set_output_delay -clock pclk 0 [get_ports {scan_out[7]}]

# Resets, each on its own domain's clock
# A reset pin has no relation to the registers' clock arrival, so its delay
# counts from the clock's source and the bound below is its propagation alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Both resets are asserted asynchronously and released through two-stage synchronizers, so they
# carry a bound of one core period instead of a budget, and no hold or removal check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The scan ports, static in this mode, carry the same bound and no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1176 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# APB bridge crossings
# The bridge holds request, address and data stable in pclk registers, and the response in core
# registers, across a four-phase handshake, so a crossing needs only a bound on its skew. None of
# these registers takes a reset, so a reset on either side can't change one under the other side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold between the asynchronous clocks has no meaning, because every crossing is sampled by a synchronizer or held stable
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
