# Resets

set reset_bound [get_property [get_clocks clk] period]

# Core reset
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
# rst_n is caught asynchronously by sr_reset_sync, so only its arrival is bounded, by one clk
# period. In shift mode it reaches the registers through the synchronizer bypass instead.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# APB reset
set_input_delay {*}[at_mean_arrival $apb_clock] 0 [get_ports presetn]
# presetn is caught asynchronously by sr_reset_sync, so only its arrival is bounded, by one clk period.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports presetn]
