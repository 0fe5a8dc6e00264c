# Scan capture mode
#
# The capture cycle of a scan test: test_mode is high, the tester drops scan_en after a shift,
# pulses clk once with scan_en low, and raises scan_en again for the next shift. The resets may
# also be asserted and released in test mode. scan_en, rst_n and presetn are therefore not held
# here but timed as tester inputs, which change within the scan budget after a rising edge of
# clk, so that every scan-enable pin, clock-gate test enable and test-mode reset path is timed
# on the 10 ns test clock.

set constraint_dir [file dirname [info script]]

# Core clock
# With test_mode high, sr_clock_mux also clocks the APB side from clk, so one clock captures
# into every register.
create_clock -name clk -period 10000 [get_ports clk]

# APB clock
# The tester runs pclk at the same rate, although the clock multiplexer passes it to no register.
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode high so that sr_clock_mux selects clk and the reset synchronizers are bypassed;
# the tester sets it before a test and keeps it for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Cut the pclk leg of the APB clock multiplexer, because OpenSTA counts both clocks on the APB
# registers despite the case analysis above.
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux.u_mux]

source $constraint_dir/environment.sdc

# Interfaces
set apb_clock clk
source /opt/signoff/sdc.tcl
source $constraint_dir/video.sdc
source $constraint_dir/apb.sdc
# scan_en, scan_in, scan_out and test_mode, with the scan budget on the mean arrival of clk
source $constraint_dir/scan.sdc

# Test-mode resets
# In test mode the reset synchronizers pass rst_n and presetn straight through, so the tester
# drives them like the scan inputs: they change within the scan budget after a rising edge of
# clk and are timed with setup and hold to the next one.
set test_resets [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $test_resets
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_resets
