# Scan and test ports

# Give the tester 40% of the clk period on each side.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set core_arrival [at_mean_arrival clk]

# Tester inputs
set_input_delay {*}$core_arrival -max $scan_budget $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs

# Tester outputs
set_output_delay {*}$core_arrival -max $scan_budget $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
