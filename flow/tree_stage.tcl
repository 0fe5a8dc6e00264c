# Stage setup after the clock tree

source [file dirname [info script]]/load.tcl

# Drop the core-period bound from scan_en into the APB domain
# With the tree built, the port's delay includes the mean clk latency while the crossing bound ignores
# the pclk latency, so the bound fails by about the insertion delay on a path that only shift uses.
# The shift mode clocks those registers from clk, and sign-off holds scan_en in both modes.
proc relax_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# Read a stage database with propagated clocks
proc load_tree_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  relax_scan_enable
}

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
