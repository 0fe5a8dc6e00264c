# Clock tree and repair

source [file dirname [info script]]/tree_stage.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/scan_reorder.tcl
load_stage 5_1_stitch.odb
set block [ord::get_db_block]

# Buffer the scan ports
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set core [$block getCoreArea]
foreach direction {in out} {
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set bterm [$block findBTerm "scan_${direction}\[$index\]"]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_buffer "scan_${direction}_buffer_$index"]
    if {$direction eq "in"} {
      set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      $net rename "scan_out_${index}_chain"
      set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
}

# Take the macros off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "took [llength $macro_clocks] macro clock pins off the clock"

# Take the clk leg of the APB clock multiplexer off the tree
# Through that leg the builder balances the APB registers against clk, and puts a long delay
# chain ahead of the multiplexer that only the shift mode sees. The leg is hung back on the clk
# tree once it is built.
set mux_leg [[$block findInst $::env(APB_CLOCK_MUX)] findITerm $::env(APB_CLOCK_MUX_LEG)]
set mux_root [[$mux_leg getNet] getName]
$mux_leg disconnect

# Nets of the tree below a net
proc clock_subtree {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Bring the macros' clock gates to the registers that they still clock
# The clone stage placed each gate among the sinks of its group, macro clock pins included. Those
# pins have just been taken off, to be hung on the register tree later, and a gate left where its
# macro pulled it would drive its registers over a long leaf net. The tree builder gives a net of
# one or two sinks no buffer, and its slew is then set by the gate alone. Only the gates that
# clocked a macro move: the placer put the others where their enable and clock nets are shortest,
# and moving every gate that stood over 15 um from its registers' centre (89 of them) made the APB
# payload tree's port registers arrive up to 129 ps after the pclk mean.
proc centre_clock_gates {nets limit_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set sinks [clock_sinks $net]
    if {![llength $sinks]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
    if {$distance > $limit} {
      set master [$inst getMaster]
      $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "moved %s %.1f um to the centre of its %d registers" [$inst getName] \
        [expr {double($distance) / [$block getDbUnitsPerMicron]}] [llength $sinks]]
      incr moved
    }
  }
  puts "moved $moved macro clock gates to their registers"
}
centre_clock_gates [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]] $::env(GATE_CENTRE_UM)
detailed_placement

# Build the tree
# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the tree is sized for M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
# Leaf clusters are kept small and tight so that each leaf net stays within the clock slew limit
# at TT without routed parasitics to check it against.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) -balance_levels -apply_ndr none
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Buffer the far sinks, then order the scan chains by clock leaf
buffer_far_clock_sinks $::env(FAR_CLOCK_SINK_UM)
reorder_scan_chains $::env(SCAN_CHAINS) [stage_file reports/scan_chains.txt]

# Read the constraints again with propagated clocks
# The SDC's port budgets then count from the registers' mean arrival, and the flow's own settings
# from load.tcl are laid on again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]
foreach pin $::tied_enables {
  set_logic_dc $pin
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hang each macro on the net of its branch that clocks it nearest the registers' mean
# Of the branch's nets whose drivers lie nearest the macro, the one whose arrival at the macro's
# clock pin lies closest to the mean is kept. A line buffer's pin faces away from the logic, and
# the wire round the macro is slow, so where no net comes close enough a buffer beside the pin
# takes the clock from the best net instead.
proc nearest_nets {roots xy count} {
  set candidates {}
  foreach net [concat {*}[lmap root $roots {clock_subtree $root}]] {
    set driver_xy [[driver_of $net] getAvgXY]
    lappend candidates [list $net [expr {abs([lindex $driver_xy 1] - [lindex $xy 1]) + abs([lindex $driver_xy 2] - [lindex $xy 2])}]]
  }
  return [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 $count-1] {lindex $candidate 0}]
}

proc best_net {input pin nets target} {
  set best ""
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$best eq "" || $offset < [lindex $best 1]} {
      set best [list $net $offset]
    }
    $input disconnect
  }
  $input connect [lindex $best 0]
  return $best
}

lassign [branch_latencies clk] mean
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set macro_xy [$iterm getAvgXY]
  set macro [[$iterm getInst] getName]
  set pin [get_pins "$macro/[[$iterm getMTerm] getName]"]
  # Search the trees of the gate's copies too, since the copy beside the macro may be the original.
  set roots [list [$block findNet $net_name]]
  foreach net [$block getNets] {
    if {[string first "${net_name}_clone" [$net getName]] == 0} {
      lappend roots $net
    }
  }
  set nets [nearest_nets $roots $macro_xy $::env(CTS_MACRO_CANDIDATES)]
  lassign [best_net $iterm $pin $nets $mean] best offset
  if {$offset > $::env(CTS_SPREAD_PS)} {
    $iterm disconnect
    regsub -all {[][\\]} $macro _ base
    set buffer [odb::dbInst_create $block $macro_buffer "${base}_clock_buffer"]
    set buffered [odb::dbNet_create $block "${base}_clock"]
    $buffered setSigType CLOCK
    $iterm connect $buffered
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [lindex $macro_xy 1] [lindex $macro_xy 2]
    $buffer setPlacementStatus PLACED
    lassign [best_net [$buffer findITerm A] $pin $nets $mean] best offset
  }
  puts [format "%s clocked from %s, %.1f ps from the mean" $macro [$best getName] $offset]
}
estimate_parasitics -placement

# Hang the multiplexer's clk leg where the APB registers meet the clk mean in shift
# The APB tree's own latency below the multiplexer is measured from pclk, and the leg goes on the
# clk tree net, above the clock gates, whose driver switches closest to the time that leaves.
lassign [branch_latencies pclk] apb_mean
set mux_output [get_property [get_pins $::env(APB_CLOCK_MUX)/Y] arrival_max_rise]
set mux_input [get_property [get_pins $::env(APB_CLOCK_MUX)/$::env(APB_CLOCK_MUX_PCLK_LEG)] arrival_max_rise]
set target [expr {$mean - ($apb_mean - $mux_output) - ($mux_output - $mux_input)}]
set best [$block findNet $mux_root]
set best_offset inf
set pending [list $best]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    if {abs($arrival - $target) < $best_offset} {
      set best [$output getNet]
      set best_offset [expr {abs($arrival - $target)}]
    }
    lappend pending [$output getNet]
  }
}
$mux_leg connect $best
puts [format "APB clock multiplexer leg on %s, %.1f ps from the target of %.1f ps" [$best getName] $best_offset $target]
estimate_parasitics -placement

# Delay the early branches
# The tree builder leaves some gates well ahead of the latest, so delay buffers go in front of
# their clock pins until every branch is within CTS_SPREAD_PS of the latest branch of its clock.
proc balance_branches {} {
  for {set round 0} {$round < $::env(CTS_DELAY_ROUNDS)} {incr round} {
    set delayed 0
    foreach clock {clk pclk} {
      lassign [branch_latencies $clock] clock_mean means
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      dict for {gate latency} $means {
        if {$gate ne "" && $latency < $latest - $::env(CTS_SPREAD_PS)} {
          insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins "$gate/CLK"] -buffer_name branch_delay
          incr delayed
        }
      }
      puts [format "round %d, %s: mean %.1f ps, latest branch %.1f ps" $round $clock $clock_mean $latest]
    }
    puts "round $round: delayed $delayed branches"
    if {!$delayed} {
      break
    }
    estimate_parasitics -placement
  }
}

# Delay the macros that still arrive early
# Where the nets near a macro all lie high in its gate's tree, its clock pin gets delay buffers
# until it is within CTS_SPREAD_PS of the registers' mean.
proc delay_early_macros {} {
  lassign [branch_latencies clk] mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      for {set round 0} {$round < $::env(CTS_DELAY_ROUNDS)} {incr round} {
        set early [expr {$mean - [get_property $pin arrival_max_rise]}]
        if {$early <= $::env(CTS_SPREAD_PS)} {
          break
        }
        insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $pin -buffer_name macro_delay
        # A strong buffer at the pin drives the macro's large clock load without a long wire.
        lassign [$iterm getAvgXY] found x y
        set delay [[driver_of [$iterm getNet]] getInst]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
      }
      puts [format "%s clock pin %.1f ps from the mean of %.1f ps after %d delay buffers" [$inst getName] \
        [expr {[get_property $pin arrival_max_rise] - $mean}] $mean $round]
    }
  }
}

balance_branches
delay_early_macros
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
estimate_parasitics -placement

# Buffer the clock nets whose sinks are still slow
buffer_slow_clock_sinks $::env(CLOCK_SINK_SLEW_SS_PS)
detailed_placement
estimate_parasitics -placement

# Balance again, since sizing and legalization move the branches, then repair hold
balance_branches
delay_early_macros
estimate_parasitics -placement
buffer_slow_clock_sinks $::env(CLOCK_SINK_SLEW_SS_PS)
detailed_placement
estimate_parasitics -placement

# Hold the registers on port paths to a window round their clock's mean
# Sign-off holds them to 5% of the period of the mean at every corner, and a sink buffer of the
# slow-sink pass can put one beyond it. Each register outside PORT_WINDOW_PS at SS is hung on the
# net of its own gate's tree, or its copies' trees, near it that clocks it closest to the mean.
proc gate_roots {iterm} {
  set block [ord::get_db_block]
  set gate [lindex [trace_net [$iterm getNet]] 2]
  if {$gate ne ""} {
    regsub {_clone[0-9]+$} $gate {} base
    set roots {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set suffix [string range $name [string length "${base}_clone"] end]
      set copy [expr {[string first "${base}_clone" $name] == 0 && [string is digit -strict $suffix]}]
      if {($name eq $base || $copy) && [string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
      }
    }
    return $roots
  }
  # An ungated register: the root is the first net above it that no tree buffer drives.
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf nets of the trees below the roots whose drivers lie nearest a point
# A register hung on a net that drives tree buffers would slow every sink below it.
proc nearest_leaf_nets {roots xy count} {
  set candidates {}
  foreach net [concat {*}[lmap root $roots {clock_subtree $root}]] {
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set driver_xy [[driver_of $net] getAvgXY]
    lappend candidates [list $net [expr {abs([lindex $driver_xy 1] - [lindex $xy 1]) + abs([lindex $driver_xy 2] - [lindex $xy 2])}]]
  }
  return [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 $count-1] {lindex $candidate 0}]
}

# The net that clocks a register closest to a target, among those on which every clock sink stays
# within the slow-sink pass's slew limit at SS; the register's own net when none does
proc window_net {input pin nets target slew_ps} {
  set best ""
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    set slew 0.0
    foreach sink [clock_sinks $net] {
      set sink_pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $sink_pin slew_max])}]
    }
    set offset [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$net eq [lindex $nets 0] || ($slew <= $slew_ps && $offset < [lindex $best 1])} {
      set best [list $net $offset]
    }
    $input disconnect
  }
  $input connect [lindex $best 0]
  return $best
}

# A clock buffer beside a register, fed from the net of its gate's trees that clocks it closest to
# a target within the slew limit; removed again, and the register put back, if that is no closer
proc window_buffer {iterm pin roots target slew_ps offset} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  regsub -all {[][\\$]} [[$iterm getInst] getName] _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FAR_SINK_BUFFER)] "${base}_window_buffer"]
  set buffered [odb::dbNet_create $block "${base}_window_clock"]
  $buffered setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm Y] connect $buffered
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set best ""
  foreach net [nearest_nets $roots [$iterm getAvgXY] $::env(CTS_MACRO_CANDIDATES)] {
    $input connect $net
    estimate_parasitics -placement
    set slew [get_property $pin slew_max]
    foreach sink [clock_sinks $net] {
      set sink_pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $sink_pin slew_max])}]
    }
    set buffered_offset [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$slew <= $slew_ps && ($best eq "" || $buffered_offset < [lindex $best 1])} {
      set best [list $net $buffered_offset]
    }
    $input disconnect
  }
  if {$best ne "" && [lindex $best 1] < $offset} {
    $input connect [lindex $best 0]
    return [list $buffered [lindex $best 1]]
  }
  $iterm disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
  $iterm connect $old
  return [list $old $offset]
}

proc hold_port_registers {window_ps slew_ps} {
  foreach clock {clk pclk} {
    forget_traces
    lassign [branch_latencies $clock] mean
    set pins [port_register_clock_pins $clock]
    set outside 0
    set held 0
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) <= $window_ps} {
        continue
      }
      incr outside
      set iterm [sta::sta_to_db_pin $pin]
      set roots [gate_roots $iterm]
      set nets [nearest_leaf_nets $roots [$iterm getAvgXY] $::env(CTS_MACRO_CANDIDATES)]
      set old [$iterm getNet]
      $iterm disconnect
      lassign [window_net $iterm $pin [concat [list $old] $nets] $mean $slew_ps] best best_offset
      if {$best_offset > $window_ps} {
        lassign [window_buffer $iterm $pin $roots $mean $slew_ps $best_offset] best best_offset
      }
      estimate_parasitics -placement
      forget_traces
      puts [format "%s port register %s: %+.1f ps from the mean of %.1f ps, now %.1f ps on %s" $clock \
        [get_full_name $pin] $offset $mean $best_offset [$best getName]]
      if {$best_offset <= $window_ps} {
        incr held
      }
    }
    puts "$clock: [llength $pins] port registers, $outside outside $window_ps ps of the mean, $held brought inside"
  }
  forget_traces
}
hold_port_registers $::env(PORT_WINDOW_PS) $::env(CLOCK_SINK_SLEW_SS_PS)
estimate_parasitics -placement
report_hold_classes [stage_file reports/hold_classes_cts.txt] $::env(HOLD_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect

write_db [stage_file 5_2_cts.odb]
