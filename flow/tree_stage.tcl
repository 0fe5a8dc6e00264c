# Stage setup after the clock tree

source [file dirname [info script]]/load.tcl

# Trace each clock pin back to its root
# A sink's branch is the last clock gate above it, and its depth the number of gates up to the
# port. The APB clock multiplexer counts as the root of the pclk domain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_net {net} {
  global traced
  set name [$net getName]
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    set result [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}] 0 ""]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [trace_net [[$inst findITerm CLK] getNet]] root depth
      set result [list $root [expr {$depth + 1}] [$inst getName]]
    } elseif {[string match *apb_clock_mux* [$inst getName]]} {
      set result [list pclk 0 ""]
    } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      set result [list "no input" 0 ""]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set result [trace_net [$iterm getNet]]
          break
        }
      }
    } else {
      set result [list "driven by $master" 0 ""]
    }
  }
  set traced($name) $result
  return $result
}

# Forget traced nets after the tree changes
proc forget_traces {} {
  global traced
  array unset traced
}

# Late latency at SS of each clock-gate branch of a clock, with the clock's mean over its registers
proc branch_latencies {clock} {
  set sum 0.0
  set count 0
  set branches {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    set gate [lindex [trace_net [$iterm getNet]] 2]
    dict lappend branches $gate $latency
    set sum [expr {$sum + $latency}]
    incr count
  }
  set means {}
  dict for {gate values} $branches {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {$sum / $count}] $means]
}

# Give groups of clock sinks a buffer among them
# Sinks of one net within CTS_CLUSTER_DIAMETER_UM of each other share a FAR_SINK_BUFFER placed at
# their centre, which drives them from the net. A group with a macro clock pin, whose load is
# large, gets a CTS_MACRO_BUFFER.
proc buffer_clock_sinks {net iterms} {
  set block [ord::get_db_block]
  set span [expr {$::env(CTS_CLUSTER_DIAMETER_UM) * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $::env(FAR_SINK_BUFFER)]
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $span} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group group_x group_y members
    set number $::sink_buffers
    set group_master $master
    foreach iterm $members {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set group_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
      }
    }
    set buffer [odb::dbInst_create $block $group_master "clkbuf_sink_$number"]
    set local [odb::dbNet_create $block "clknet_sink_$number"]
    $local setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "[llength $members] sinks of [$net getName] buffered by clkbuf_sink_$number"
    incr ::sink_buffers
  }
}
set ::sink_buffers 0

# Clock sinks of registers and gates on a net, without the tree's own buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getInst] getName] ne $::env(APB_CLOCK_MUX)} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffer the clock sinks far from their driver
# The tree builder leaves a few register copies that placement put far from their gate's other
# registers on a leaf net tens of microns long.
proc buffer_far_clock_sinks {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set before $::sink_buffers
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [clock_sinks $net] {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      buffer_clock_sinks $net $far
    }
  }
  puts "buffered far clock sinks with [expr {$::sink_buffers - $before}] buffers"
}

# Buffer every sink of a clock net on which one sink's slew exceeds the limit at SS
# The flow cannot time TT, where sign-off judges clock slew, so the limit here is set below the
# TT limit by the ratio of the two corners' slews on flops.
proc buffer_slow_clock_sinks {limit_ps} {
  set before $::sink_buffers
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
      continue
    }
    set sinks [clock_sinks $net]
    set slow 0
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $limit_ps} {
        set slow 1
        break
      }
    }
    if {$slow} {
      buffer_clock_sinks $net $sinks
    }
  }
  puts "buffered slow clock nets with [expr {$::sink_buffers - $before}] buffers"
}

# Clock pins of the registers on port paths of a clock
# Sign-off holds the registers that a port's path starts or ends at to a window round the clock's
# mean arrival. They are found from the timed paths of the mode, so that a port held by case
# analysis, such as scan_en in the functional mode, brings in no register.
proc port_register_clock_pins {clock} {
  set pins {}
  set inputs [all_inputs -no_clocks]
  # Each search frees the paths of the one before, and so may a query of clocks, so the registers
  # are collected first.
  set registers {}
  foreach {side option ports count} [list endpoint -from $inputs 1 startpoint -to [all_outputs] 100000] {
    set paths [find_timing_paths $option $ports -path_delay max -corner ss -group_path_count 100000 \
      -endpoint_path_count $count]
    foreach path $paths {
      set iterm [sta::sta_to_db_pin [get_property $path $side]]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set registers [[$iterm getInst] getName] 1
      }
    }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] ||
        [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins "$name/CLK"]
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
      dict set pins $name $pin
    }
  }
  return [dict values $pins]
}
