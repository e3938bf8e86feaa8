# Scan ports for repair

# Time the scan ports as the shift mode does, from the registers' mean
# clock arrival with no delay outside, so that repair keeps hold at the
# first and last flop of every chain. The functional constraints leave
# these ports out, because functional mode never shifts.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk] 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] 0 [get_ports {scan_out[7]}]
