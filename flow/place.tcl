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

# Buffer the inputs that buffer_ports skips
# It leaves out inputs under case analysis (test_mode and scan_en), whose loads lie across the
# block, so each such net gets a buffer per cluster of its loads and one at the port. The case
# analysis is lifted while repair_design runs, so that repair sees their slew as the test modes do.
set block [ord::get_db_block]
set span [expr {$::env(PORT_TREE_SPAN_UM) * [$block getDbUnitsPerMicron]}]
set leaf_master [[ord::get_db] findMaster $::env(PORT_TREE_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held_ports {}
foreach port [all_inputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[get_full_name $port] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  lappend held_ports [get_full_name $port]
  set clusters {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $span} {
        lset clusters $index [list $cx $cy [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  set port_name [regsub -all {[][]} [get_full_name $port] _]
  set trunk [odb::dbNet_create $block "${port_name}_trunk"]
  set index 0
  foreach cluster $clusters {
    lassign $cluster cx cy members
    set leaf [odb::dbInst_create $block $leaf_master "${port_name}_leaf_buffer_$index"]
    set leaf_net [odb::dbNet_create $block "${port_name}_leaf_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    incr index
  }
  set root [odb::dbInst_create $block $leaf_master "${port_name}_port_buffer"]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $trunk
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $root setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $root setPlacementStatus PLACED
  puts "buffered held input [get_full_name $port]: [llength $loads] loads in [llength $clusters] clusters"
}
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}

# Repair slew, capacitance and fanout
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -digits 1

# Hold the test inputs again
read_sdc $::env(SDC_FUNC)
set_max_fanout $::env(MAX_FANOUT) [current_design]
foreach pin $::tied_enables {
  set_logic_dc $pin
}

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
