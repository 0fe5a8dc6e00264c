# Global placement

source [file dirname [info script]]/load.tcl
load_stage 4_1_scan.odb

# Drop the synthesis buffers
# Placement-aware repair rebuilds the buffering, so the wire-load guesses of ABC are removed first.
remove_buffers

# Place
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

# Report the placed estimate
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Connect the supplies of new cells
global_connect

write_db [stage_file 4_2_global_place.odb]
