# Detailed placement and timing repair

source [file dirname [info script]]/load.tcl
load_stage 4_3_clone.odb
global_connect

# Legalize the clones
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Connect the supplies of new cells
global_connect

write_db [stage_file 4_4_place.odb]
