# Scan shift mode

set constraint_dir [file dirname [info script]]

# Core clock
# With test_mode high, sr_clock_mux also clocks the APB side from clk, so one clock shifts every chain.
create_clock -name clk -period 10000 [get_ports clk]

# APB clock
# The tester runs pclk at the same rate, although the clock multiplexer passes it to no register.
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode high so that sr_clock_mux selects clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Cut the pclk leg of the APB clock multiplexer, because OpenSTA counts both clocks on the APB
# registers despite the case analysis above.
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux.u_mux]
# Hold scan_en high so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive while the chains shift. In test mode they bypass the synchronizers
# and reach the clock-gate enables and pready directly, where the 941 ps reset bound cannot hold
# on the 10 ns shift clock, and a reset during the shift would clear the synchronizers anyway.
set_case_analysis 1 [get_ports {rst_n presetn}]

source $constraint_dir/environment.sdc

# Interfaces
set apb_clock clk
source /opt/signoff/sdc.tcl
source $constraint_dir/video.sdc
source $constraint_dir/apb.sdc
source $constraint_dir/reset.sdc
source $constraint_dir/scan.sdc
