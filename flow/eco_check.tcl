# Functional timing after the test-mode repair

source [file dirname [info script]]/tree_stage.tcl
source [file dirname [info script]]/tree_constraints.tcl
load_tree_constraints 6_3_eco.odb
set report_dir [stage_file reports]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_3_eco_check.spef]
read_spef -corner ss [stage_file 6_3_eco_check.spef]
read_spef -corner ff [stage_file 6_3_eco_check.spef]

# Report setup and hold at both corners
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $report_dir/eco_check_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $report_dir/eco_check_hold_paths.txt
set summary [open $report_dir/eco_check.txt w]
foreach corner {ss ff} {
  foreach {name side} {setup max hold min} {
    set wns [format %.1f [sta::worst_slack -$side -corner $corner]]
    set tns [format %.1f [sta::total_negative_slack -$side -corner $corner]]
    puts $summary "${name}_wns_ps_$corner $wns"
    puts $summary "${name}_tns_ps_$corner $tns"
    puts "func at $corner after the capture repair: $name WNS $wns ps, TNS $tns ps"
  }
}
close $summary
