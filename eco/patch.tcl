# Functional ECO on the routed database

package require json
source $::env(FLOW_DIR)/tree_stage.tcl
source $::env(FLOW_DIR)/tree_constraints.tcl

# Read the start layout with the flow's constraints
set ::env(FLOW_BUILD) $::env(ECO_START_BUILD)
load_tree_constraints 6_final.odb
set ::env(FLOW_BUILD) $::env(ECO_BUILD)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_BUILD)/reports
file mkdir $report_dir
set plan [json::json2dict [read [open $::env(ECO_PLAN)]]]
set prefix $::env(ECO_NAME)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Take out the fill, which is placed again after routing
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "removed $fill fill cells"

# Note each signal net's pins and the cells' places and masters
set start_status {}
set start_master {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
global_route -start_incremental

# Create the new gates and their output nets
set new_insts {}
set new_names {}
set gate_net {}
set number 0
dict for {gate info} [dict get $plan gates] {
  set master [$db findMaster [dict get $info cell]]
  if {$master eq "NULL"} {
    error "no master [dict get $info cell]"
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$number"]
  set net [odb::dbNet_create $block "${prefix}_net_$number"]
  [$inst findITerm [dict get $info output]] connect $net
  dict set gate_net $gate $net
  lappend new_insts $inst
  dict set new_names [$inst getName] 1
  incr number
}

# Create the new flops as scan flops on their neighbours' clock and scan enable
# A new register keeps the name that synthesis gave it, so that equivalence pairs it directly.
set new_flops {}
set flop_net {}
dict for {register info} [dict get $plan flops] {
  set name [string map {[ \\[ ] \\]} [dict get $info instance]]
  set cell [regsub {^DFFHQN} [dict get $info cell] SDFH]
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set neighbour [find_inst [dict get $info clock_like]]
  if {$inst eq "NULL" || $neighbour eq "NULL"} {
    error "cannot create $name ($cell) beside [dict get $info clock_like]"
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set net [odb::dbNet_create $block "${prefix}_flop_net_[llength $new_flops]"]
  [$inst findITerm QN] connect $net
  dict set flop_net $register $net
  dict set new_names $name 1
  lappend new_insts $inst
  lappend new_flops $inst
}

# Resolve a reference of the plan to a net of the database
set ties 0
proc reference_net {reference} {
  if {[dict exists $reference gate]} {
    return [dict get $::gate_net [dict get $reference gate]]
  }
  if {[dict exists $reference flop]} {
    return [dict get $::flop_net [dict get $reference flop]]
  }
  if {[dict exists $reference instances]} {
    foreach candidate [dict get $reference instances] {
      lassign $candidate name pin
      set inst [find_inst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
    }
    error "none of [dict get $reference instances] is in the database"
  }
  if {[dict exists $reference port]} {
    # Read an input behind its port buffer, so that the port's load and budget stay as they are
    set net [[$::block findBTerm [dict get $reference port]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
  }
  set value [dict get $reference const]
  set cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] "${::prefix}_tie_$::ties"]
  set net [odb::dbNet_create $::block "${::prefix}_tie_net_$::ties"]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::new_insts $inst
  dict set ::new_names [$inst getName] 1
  incr ::ties
  return $net
}

# Connect the new gates' inputs
set index 0
dict for {gate info} [dict get $plan gates] {
  set inst [$block findInst "${prefix}_$index"]
  incr index
  dict for {pin reference} [dict get $info inputs] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# Connect the new flops' data inputs
dict for {register info} [dict get $plan flops] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [dict get $info instance]]]
  dict for {pin reference} [dict get $info inputs] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# Move each changed register input, and its clones' inputs, to the new logic
set released {}
set rewired 0
foreach register [dict get $plan registers] {
  set name [dict get $register instance]
  set copies [list [find_inst $name]]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone\d+$} [$inst getName] -> original] && $original eq [[lindex $copies 0] getName]} {
      lappend copies $inst
    }
  }
  dict for {pin reference} [dict get $register pins] {
    set net [reference_net $reference]
    foreach inst $copies {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend released [$old getName]
        incr rewired
      }
    }
  }
}
puts "moved $rewired register and clock-gate inputs to the new logic"

# Remove the gates that no longer drive anything
set removed 0
set removed_names {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|ICG)} [$master getName]] ||
      [dict exists $new_names [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend released [$input getName]
    }
  }
  lappend removed_names "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "removed $removed gates that drove nothing"

# Place each new cell at the mean place of the cells that it connects, then legalize the new
# cells alone. Clock, scan and high-fanout nets do not pull, since their pins lie all over the
# die. A new cell that connects only to new cells is placed once one of them is, in rounds, and
# the places are then refined a few times with every new cell placed, so that the new logic
# stays together beside its start cells.
set pull_fanout 24
set pull_pins {CLK SE SI}
proc pull_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [lsearch -exact $::pull_pins [[$iterm getMTerm] getName]] >= 0
        || [llength [$net getITerms]] > $::pull_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend neighbours [$other_inst getName]
      }
    }
  }
  return $neighbours
}
set pull {}
foreach inst $new_insts {
  dict set pull [$inst getName] [pull_neighbours $inst]
}
proc mean_place {name places} {
  set x 0
  set y 0
  set count 0
  foreach other [dict get $::pull $name] {
    if {[dict exists $::new_names $other]} {
      if {![dict exists $places $other]} {
        continue
      }
      lassign [dict get $places $other] other_x other_y
    } else {
      lassign [[$::block findInst $other] getLocation] other_x other_y
    }
    incr x $other_x
    incr y $other_y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set places {}
for {set round 0} {$round < 64} {incr round} {
  set found {}
  foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      set place [mean_place $name $places]
      if {$place ne {}} {
        dict set found $name $place
      }
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set places [dict merge $places $found]
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] connects to no placed cell on a signal net"
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    dict set places [$inst getName] [mean_place [$inst getName] $places]
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# Legalize the new cells alone, with every start cell locked where it stands
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
  check_placement -verbose
}
legalize_new_cells

# Stitch each new flop into the shortest scan chain, ahead of that chain's nearest flop
# The chains must stay within one flop of each other in length, so the new flops go to the
# shortest chains in turn.
set chains {}
set header {}
set input [open $::env(ECO_START_BUILD)/reports/scan_chains.txt]
foreach line [split [read $input] \n] {
  if {[string match "#*" $line] || $line eq ""} {
    lappend header $line
    continue
  }
  lassign [split $line \t] chain position flop
  if {$chain eq "chain"} {
    continue
  }
  dict lappend chains $chain $flop
}
close $input
# The clock root of a register: the cell that drives its clock through clock buffers and
# inverters, which is its clock gate or the clock port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock root found for [$inst getName]"
}

# Each new flop goes into one of the shortest chains, ahead of the nearest start flop there
# that has its clock root, and takes that flop's clock net and scan enable: the link into it
# then reaches a flop on the same clock net as the flop that it reached before, and the new
# flop drives a flop on its own clock net. Where the shortest chains hold no flop of its clock
# root, it goes ahead of the nearest flop of the shortest chain and keeps the clock net of
# its start neighbour.
set stitched {}
set link_buffers 0
foreach inst $new_flops {
  set shortest_length ""
  dict for {chain flops} $chains {
    if {$shortest_length eq "" || [llength $flops] < $shortest_length} {
      set shortest_length [llength $flops]
    }
  }
  set root [clock_root $inst]
  lassign [$inst getLocation] x y
  set best_chain ""
  set best ""
  set best_distance 0
  set best_same_root 0
  dict for {chain flops} $chains {
    if {[llength $flops] != $shortest_length} {
      continue
    }
    set index 0
    foreach flop $flops {
      set other [$block findInst $flop]
      if {$other ne "NULL" && [dict exists $start_status $flop]} {
        set same_root [expr {[clock_root $other] eq $root}]
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $same_root > $best_same_root
            || ($same_root == $best_same_root && $distance < $best_distance)} {
          set best_chain $chain
          set best $index
          set best_distance $distance
          set best_same_root $same_root
        }
      }
      incr index
    }
  }
  set shortest $best_chain
  set next [$block findInst [lindex [dict get $chains $shortest] $best]]
  if {$best_same_root} {
    foreach pin {CLK SE} {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect [[$next findITerm $pin] getNet]
    }
  }
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  # A link from another clock net into the new flop may reach it before its own, later leaf
  # lets go of the data: the first ECO run missed hold by 3.9 ps at FF on two such links, with
  # 46 ps between the leaves. Such a link is delayed by a few buffers beside the new flop.
  if {!$best_same_root} {
    lassign [$inst getLocation] flop_x flop_y
    for {set index 0} {$index < $::env(ECO_SCAN_LINK_HOLD_BUFFERS)} {incr index} {
      set name "${prefix}_scan_link_$link_buffers"
      set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_DELAY_BUFFER)] $name]
      set buffered [odb::dbNet_create $block "${prefix}_scan_link_net_$link_buffers"]
      [$buffer findITerm A] connect $link
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation $flop_x $flop_y
      $buffer setPlacementStatus PLACED
      dict set new_names $name 1
      lappend new_insts $buffer
      set link $buffered
      incr link_buffers
    }
  }
  [$inst findITerm SI] connect $link
  dict set chains $shortest [linsert [dict get $chains $shortest] $best [$inst getName]]
  set how [expr {$best_same_root ? "on its clock net" : "on the clock net of its start neighbour"}]
  lappend stitched "[$inst getName] chain $shortest ahead of [$next getName] $how"
  puts "stitched [$inst getName] into chain $shortest ahead of [$next getName], $how"
}

# Buffer the new nets that spread over the die, as the flow's repair buffered the nets that
# they replace: the first sign-off of the ECO found a NAND2x1 of the new logic driving the
# enables of the five copies of the capture clock gate, 158 um apart, at 465 ps of slew
# against 320 ps, where release 1.0 had three BUFx6f. The resizer cannot do this here, since it
# refuses to buffer a net whose loads it must not touch. A new net whose pins span more than
# ECO_BUFFER_SPAN_UM gets a buffer beside its driver, which drives one buffer for each group of
# loads that lie farther than ECO_BUFFER_NEAR_UM from the driver, each group within
# ECO_BUFFER_GROUP_UM of its first load. Nearer loads stay on the driver.
set units [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(ECO_BUFFER_SPAN_UM) * $units}]
set near_limit [expr {$::env(ECO_BUFFER_NEAR_UM) * $units}]
set group_limit [expr {$::env(ECO_BUFFER_GROUP_UM) * $units}]
set spread_buffers 0
proc new_buffer {x y input} {
  set name "${::prefix}_spread_$::spread_buffers"
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_BUFFER_CELL)] $name]
  set output [odb::dbNet_create $::block "${::prefix}_spread_net_$::spread_buffers"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::new_names $name 1
  lappend ::new_insts $buffer
  incr ::spread_buffers
  return $output
}
foreach net [$block getNets] {
  if {![string match "${prefix}_*" [$net getName]] || [string match "${prefix}_spread_*" [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$driver eq "" || $span <= $span_limit} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near_limit} {
      lappend far $iterm
    }
  }
  set trunk [new_buffer $driver_x $driver_y $net]
  while {[llength $far] > 0} {
    lassign [[[lindex $far 0] getInst] getLocation] first_x first_y
    set group {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $iterm
      }
    }
    set count [llength $group]
    set branch [new_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    set far $rest
  }
  puts "buffered [$net getName] over [format %.1f [expr {double($span) / $units}]] um"
}

if {$link_buffers > 0 || $spread_buffers > 0} {
  legalize_new_cells
}

# Write the chain report with the new flops in place
set units [$block getDbUnitsPerMicron]
set output [open $report_dir/scan_chains.txt w]
foreach line $header {
  if {[regexp {^# (\d+) (\d+) (\d+)$} $line -> chain count stitch]} {
    set line "# $chain [llength [dict get $chains $chain]] $stitch"
  }
  puts $output $line
}
puts $output "chain\tposition\tflop\tx_um\ty_um"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach flop [dict get $chains $chain] {
    lassign [[$block findInst $flop] getLocation] x y
    puts $output [format "%s\t%d\t%s\t%.2f\t%.2f" $chain $position $flop [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr position
  }
}
close $output
global_connect

# Route the changed nets on new guides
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
global_route -end_incremental
if {$::env(ECO_REROUTE) eq "all"} {
  set ripped [$block getNets]
} else {
  set ripped $changed
}
set rerouted 0
foreach net $ripped {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "[llength $changed] nets changed, [llength $ripped] nets to route"
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report_dir/eco_patch_drc.rpt -verbose 1
global_connect

# Summary
set summary [open $report_dir/eco_patch_summary.txt w]
puts $summary "gates_added [llength [dict keys [dict get $plan gates]]]"
puts $summary "flops_added [llength $new_flops]"
puts $summary "ties_added $ties"
puts $summary "scan_link_buffers_added $link_buffers"
puts $summary "spread_buffers_added $spread_buffers"
puts $summary "gates_removed $removed"
puts $summary "inputs_moved $rewired"
puts $summary "fill_removed $fill"
puts $summary "nets_changed [llength $changed]"
puts $summary "nets_routed [llength $ripped]"
close $summary
set listing [open $report_dir/eco_removed.txt w]
puts $listing [join $removed_names \n]
close $listing
set listing [open $report_dir/eco_stitched.txt w]
puts $listing [join $stitched \n]
close $listing
write_db $::env(ECO_BUILD)/6_3_hold.odb
