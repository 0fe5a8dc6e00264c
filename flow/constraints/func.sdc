# Functional mode

set constraint_dir [file dirname [info script]]

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode low so that the APB side runs on pclk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Cut the clk leg of the APB clock multiplexer, because OpenSTA counts both clocks on the APB
# registers despite the case analysis above.
set_disable_timing -from A1 -to Y [get_cells u_apb_clock_mux.u_mux]
# Hold scan_en low so that the flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Crossings between clk and pclk
# Request, acknowledge and core-reset flag pass through two-flop synchronizers, and the payload
# is held stable while it is sampled, so each crossing is bounded by one core period only.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the APB side into the core.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
# Crossings have no hold relation because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from the APB side into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

source $constraint_dir/environment.sdc

# Interfaces
set apb_clock pclk
source /opt/signoff/sdc.tcl
source $constraint_dir/video.sdc
source $constraint_dir/apb.sdc
source $constraint_dir/reset.sdc
source $constraint_dir/scan.sdc
