# Resets

# Core reset
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through sr_reset_sync, so only its arrival is bounded.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# APB reset
set_input_delay {*}[at_mean_arrival $apb_clock] 0 [get_ports presetn]
# presetn is asserted asynchronously and released through sr_reset_sync, so only its arrival is bounded.
set_max_delay -ignore_clock_latency 941 -from [get_ports presetn]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports presetn]
