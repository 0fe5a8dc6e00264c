# Buffer removal on the routed release 1.1 database

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/recover_liberty.tcl
read_recover_liberty SS
read_db $::env(RECOVER_START)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(RECOVER_BUILD)/reports
file mkdir $report_dir
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take out the fill, which the finish stage places again
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "removed $fill fill cells"

# Note each signal net's pins
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
global_route -start_incremental

# Remove each chosen buffer and hand its loads to its input net
# A buffer that drives a port keeps its output net, which takes the input net's pins instead.
set input [open $::env(RECOVER_REMOVALS)]
set removals [split [read -nonewline $input] \n]
close $input
set removed 0
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL recover_patch: no buffer $name"
    exit 1
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$out_net getBTerms]]} {
    set from $in_net
    set to $out_net
  } else {
    set from $out_net
    set to $in_net
  }
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    puts "FAIL recover_patch: $name joins two port nets"
    exit 1
  }
  odb::dbNet_destroy $from
  incr removed
}
puts "removed $removed buffers"

# Delay the test-mode reset into the APB reset synchronizer
# In capture the tester may release presetn right after the clk edge, and the synchronizer's
# flops, clocked late through the APB tree, missed removal by 34 ps at SS. A short chain of
# delay buffers beside the flops holds the release past their edge.
set delay_pins $::env(RECOVER_RESET_DELAY_PINS)
set added 0
if {[llength $delay_pins]} {
  set first [$block findITerm [lindex $delay_pins 0]]
  if {$first eq "NULL"} {
    puts "FAIL recover_patch: no pin [lindex $delay_pins 0]"
    exit 1
  }
  lassign [[$first getInst] getLocation] x y
  set net [$first getNet]
  for {set index 0} {$index < $::env(RECOVER_RESET_DELAY_BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_DELAY_BUFFER)] recover_reset_delay_$index]
    set delayed [odb::dbNet_create $block recover_reset_delay_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
    incr added
  }
  foreach name $delay_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      puts "FAIL recover_patch: no pin $name"
      exit 1
    }
    $iterm disconnect
    $iterm connect $net
  }

  # Legalize the new buffers only, with every other cell locked where it stands
  set start_status {}
  foreach inst [$block getInsts] {
    if {![string match recover_reset_delay_* [$inst getName]]} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    } else {
      $inst setPlacementStatus FIRM
    }
  }
  check_placement -verbose
}
puts "added $added reset delay buffers"
global_connect

# Route the changed nets again
set pins_after [net_pins $block]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {!([dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name])} {
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $changed] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report_dir/detail_route_drc.rpt -verbose 1
global_connect

# Summary
set summary [open $report_dir/recover_patch_summary.txt w]
puts $summary "buffers_removed $removed"
puts $summary "reset_delay_buffers_added $added"
puts $summary "fill_removed $fill"
puts $summary "nets_routed [llength $changed]"
close $summary
write_db $::env(RECOVER_BUILD)/7_1_patch.odb
