# Test-mode hold repair on the routed layout

# Time the capture mode with removal checks
# Capture leaves scan_en and both resets free on the 10 ns test clock, which also clocks the APB
# side, so it holds the scan-enable, scan-input, reset and clk-pclk paths that shift uses too.
# The mode needs a session of its own, because read_sdc adds to the constraints read before.
set ::mode_sdc $::env(SDC_CAPTURE)
sta::set_recovery_removal_checks_enabled 1
source [file dirname [info script]]/tree_stage.tcl
source [file dirname [info script]]/tree_constraints.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/reroute.tcl
load_tree_constraints 6_3_eco_func.odb
set report_dir [stage_file reports]
set block [ord::get_db_block]

# Read the routed wires as the functional session extracted them
read_spef -corner ss [stage_file 6_3_eco_func.spef]
read_spef -corner ff [stage_file 6_3_eco_func.spef]
set hold_before {}
foreach corner {ss ff} {
  dict set hold_before $corner [sta::worst_slack -min -corner $corner]
  puts [format "capture at %s, extracted: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [dict get $hold_before $corner]]
}

# Repair slew and hold in capture
# The functional sessions hold scan_en at 0, so this is where its tree gets the slew repair of a
# mode in which it switches.
set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental
repair_design
report_hold_classes $report_dir/hold_classes_capture.txt $::env(ECO_HOLD_MARGIN_PS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set hold_buffers [added_cells $block $masters hold]
set other_cells [expr {[llength [$block getInsts]] - [dict size $masters] - $hold_buffers}]
foreach corner {ss ff} {
  puts [format "capture at %s, repaired: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Legalize the new and resized cells, then route the nets that they changed
legalize_changed_cells $block $masters
set changed [changed_nets $block $before]
global_route -end_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$hold_buffers hold buffers and $other_cells other cells added, routing [llength $changed] changed nets again"
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report_dir/eco_capture_route_drc.rpt -verbose 1
global_connect

# Summary
set summary [open $report_dir/eco_capture_summary.txt w]
foreach corner {ss ff} {
  puts $summary "hold_wns_ps_${corner}_before [format %.1f [dict get $hold_before $corner]]"
}
puts $summary "hold_buffers_added $hold_buffers"
puts $summary "other_cells_added $other_cells"
puts $summary "nets_changed [llength $changed]"
close $summary

write_db [stage_file 6_3_eco.odb]
