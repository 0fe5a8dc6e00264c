# Timing repair on the routed layout

source [file dirname [info script]]/tree_stage.tcl
source [file dirname [info script]]/tree_constraints.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/reroute.tcl
load_tree_constraints 6_2_detail_route.odb
set report_dir [stage_file reports]
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_3_eco.spef]
read_spef -corner ss [stage_file 6_3_eco.spef]
read_spef -corner ff [stage_file 6_3_eco.spef]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "extracted: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Trace a scan input back through buffers to the flop that drives it
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_root {inst} {
  return [lindex [trace_net [[$inst findITerm CLK] getNet]] 0]
}

# Lend setup slack to clock-gate enables from the branches that launch them
# The branches were balanced up to the latest one, so a branch that launches into a gate's
# enable can give back some of the delay that balancing added. While the worst enable path
# misses setup, the delay buffer just ahead of its launching branch's gate is taken out, as long
# as that branch's mean stays within BRANCH_SPREAD_PS of the clk mean.
proc lend_enable_skew {rounds} {
  set block [ord::get_db_block]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  set removed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -to $enables] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      break
    }
    forget_traces
    set slack [get_property $path slack]
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start_cell eq ""} {
      break
    }
    set start [get_full_name $start_cell]
    set gate [lindex [trace_net [[[sta::sta_to_db_inst $start_cell] findITerm CLK] getNet]] 2]
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL"} {
      break
    }
    set gate_clock [$gate_inst findITerm CLK]
    set delay_inst [[driver_of [$gate_clock getNet]] getInst]
    if {![string match branch_delay* [$delay_inst getName]]} {
      puts "enable path from $start at [format %.1f $slack] ps: no delay buffer ahead of $gate"
      break
    }
    set saved [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] -
                     [get_property [get_pins "[$delay_inst getName]/A"] arrival_max_rise]}]
    lassign [branch_latencies clk] mean means
    if {[dict get $means $gate] - $saved < $mean - $::env(BRANCH_SPREAD_PS)} {
      puts "enable path from $start at [format %.1f $slack] ps: $gate would leave the branch spread"
      break
    }

    puts [format "enable path from %s at %.1f ps: took %s (%.1f ps) out ahead of %s" \
      $start $slack [$delay_inst getName] $saved $gate]
    # Take the buffer out and drive its loads from its input net
    set input_net [[$delay_inst findITerm A] getNet]
    set output_net [[$delay_inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    lappend removed [$delay_inst getName]
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $output_net
  }
  puts "took [llength $removed] branch delay buffers out for enable paths"
  return $removed
}

# Repair on the extracted parasitics
set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental
set lent [lend_enable_skew $::env(CTS_DELAY_ROUNDS)]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap
report_hold_classes $report_dir/hold_classes_eco.txt $::env(ECO_HOLD_MARGIN_PS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Delay the scan links between the clk and pclk domains
# In shift mode both domains run on clk, but their trees were balanced apart, so a link from
# one to the other missed hold by up to 80 ps at sign-off. The functional constraints cannot
# see these links, because the two clocks are asynchronous there.
set scan_links 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "" || [clock_root $source] eq [clock_root $inst]} {
    continue
  }
  for {set index 0} {$index < $::env(ECO_SCAN_LINK_BUFFERS)} {incr index} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins "[$inst getName]/SI"] -buffer_name scan_link
  }
  incr scan_links
}
puts "delayed $scan_links scan links between clock domains"
set hold_buffers [added_cells $block $masters hold]

# Legalize the new and resized cells, then route every signal net again on its guides
# Detailed routing of the changed nets alone, around the old wires, ended in a crash with
# hundreds of thousands of markers, so every signal wire is ripped up and the guides are kept.
legalize_changed_cells $block $masters
set repaired [llength [changed_nets $block $before]]
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$repaired nets changed, routing every signal net again"
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report_dir/eco_route_drc.rpt -verbose 1
global_connect

# Summary
set summary [open $report_dir/eco_summary.txt w]
puts $summary "setup_wns_ps_before [format %.1f $setup_before]"
puts $summary "hold_wns_ps_before [format %.1f $hold_before]"
puts $summary "nets_changed $repaired"
puts $summary "scan_links_delayed $scan_links"
puts $summary "branch_delays_lent [llength $lent]"
puts $summary "hold_buffers_added $hold_buffers"
close $summary

# The capture session of this stage goes on from here
write_db [stage_file 6_3_eco_func.odb]

# Extract the new wires for the capture session
# Extraction rewrites the database's wires, and routing around them in the capture session gave
# over 700,000 markers and a crash, so that session reads this SPEF and leaves the wires alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_3_eco_func.spef]
