# Detailed routing

source [file dirname [info script]]/tree_stage.tcl
source [file dirname [info script]]/tree_constraints.tcl
load_tree_constraints 6_1_global_route.odb
set report_dir [stage_file reports]

# Route on the layers that load_stage sets
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report_dir/detail_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

# Check antennas
check_antennas -report_file $report_dir/detail_route_antenna.rpt

write_db [stage_file 6_2_detail_route.odb]
