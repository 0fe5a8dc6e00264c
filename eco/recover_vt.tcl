# Threshold-voltage recovery

# Read the three corners' libraries, the layout and its extracted wires
define_corners ss tt ff
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
source [file dirname [info script]]/recover_liberty.tcl
foreach corner {ss tt ff} {
  read_recover_liberty $corner $corner
}
read_db $::env(RECOVER_ODB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(RECOVER_SPEF)
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the floors of the functional mode
# A corner's worst slack may not fall below that of the start layout, nor below the recovered
# layout's own where that is lower.
foreach corner {ss tt ff} {
  set setup_floor($corner) $::env(RECOVER_SETUP_FLOOR_[string toupper $corner])
  set hold_floor($corner) $::env(RECOVER_HOLD_FLOOR_[string toupper $corner])
  puts [format "%s: setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" $corner \
    [sta::worst_slack -max -corner $corner] $setup_floor($corner) \
    [sta::worst_slack -min -corner $corner] $hold_floor($corner)]
}

# Twins of a master one step faster or slower
proc twin {name step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($step eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Worst slack at every corner against the floors
# With a list of worst slacks, a corner already below its floor may not get worse.
proc floors_met {side {before {}}} {
  global setup_floor hold_floor
  foreach corner {ss tt ff} {
    set floor [expr {$side eq "max" ? $setup_floor($corner) : $hold_floor($corner)}]
    if {[dict exists $before $corner]} {
      set floor [expr {min($floor, [dict get $before $corner])}]
    }
    if {[sta::worst_slack -$side -corner $corner] < $floor - 0.0005} {
      return 0
    }
  }
  return 1
}
proc worst_slacks {side} {
  set worst {}
  foreach corner {ss tt ff} {
    dict set worst $corner [sta::worst_slack -$side -corner $corner]
  }
  return $worst
}

# Mend the paths that the patch left below release 1.1's worst slack
# Rerouting the changed nets moves a few clock and data wires by a few ps. Each setup path below
# its corner's floor gets faster twins on its longest arcs, the launching register's too, and
# each hold path below its floor gets slower twins from its end back, until it meets. A swap
# that breaks a floor of the other side is undone. The recovery rounds then keep every floor.
set ::mended {}
proc mend {side} {
  global setup_floor hold_floor block db
  set other [expr {$side eq "max" ? "min" : "max"}]
  set step [expr {$side eq "max" ? "faster" : "slower"}]
  foreach corner {ss tt ff} {
    set floor [expr {$side eq "max" ? $setup_floor($corner) : $hold_floor($corner)}]
    set targets {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $floor \
                    -group_path_count 200 -endpoint_path_count 1] {
      if {[get_property $path slack] >= $floor - 0.0005} {
        continue
      }
      set endpoint [get_property $path endpoint]
      set capture [get_cells -of_objects $endpoint]
      set arcs {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && $cell ne "" && $cell ne $capture &&
            [get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
          lappend arcs [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      if {$side eq "max"} {
        set order [lmap arc [lsort -real -decreasing -index 1 $arcs] {lindex $arc 0}]
      } else {
        set order [lreverse [lmap arc $arcs {lindex $arc 0}]]
      }
      lappend targets [list $endpoint $order]
    }
    foreach target $targets {
      lassign $target endpoint cells
      foreach name $cells {
        set slack [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -to $endpoint] 0] slack]
        if {$slack >= $floor} {
          break
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set new [twin $master $step]
        if {$new eq ""} {
          continue
        }
        set before [worst_slacks $other]
        $inst swapMaster [$db findMaster $new]
        if {![floors_met $other $before]} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
        lappend ::mended [list $name $master $new]
      }
      puts [format "%s %s %s: %.1f ps after mending" $corner $side [get_full_name $endpoint] \
        [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -to $endpoint] 0] slack]]
    }
  }
}
mend max
mend min

# Report what stays below a floor, and keep it as the floor of the rounds
# The comparison with release 1.1 after the last timing stage judges it.
foreach side {max min} {
  foreach corner {ss tt ff} {
    set worst [sta::worst_slack -$side -corner $corner]
    if {$side eq "min" && $worst < $hold_floor($corner)} {
      puts [format "recover_vt: hold at %s stays at %.2f ps, below release 1.1's %.2f ps" $corner $worst $hold_floor($corner)]
      report_checks -path_delay min -corner $corner -format end -group_path_count 5
      set hold_floor($corner) $worst
    }
    if {$side eq "max" && $worst < $setup_floor($corner)} {
      puts [format "recover_vt: setup at %s stays at %.2f ps, below release 1.1's %.2f ps" $corner $worst $setup_floor($corner)]
      report_checks -path_delay max -corner $corner -format end -group_path_count 5
      set setup_floor($corner) $worst
    }
  }
}
puts "[llength $::mended] cells swapped to mend"
set ::first_master {}
foreach entry $::mended {
  lassign $entry name from
  if {![dict exists $::first_master $name]} {
    dict set ::first_master $name $from
  }
}
foreach corner {ss tt ff} {
  set setup_limit($corner) [expr {min($setup_floor($corner) + $::env(RECOVER_VT_MARGIN_PS),
                                      [sta::worst_slack -max -corner $corner])}]
}

# Count cells by threshold voltage
proc vt_mix {block} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}
set mix_before [vt_mix $block]
puts "threshold voltage before: $mix_before"

# List the cells that may change
# Only combinational cells off the clock network: a slower register changes its own setup and
# hold times, which the scan modes time too, and the clock tree is kept.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match ICG* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
      set clock 1
    } elseif {[$iterm isOutputSignal]} {
      set output $pin
    }
  }
  if {!$clock && $output ne ""} {
    lappend candidates [list $inst $output]
  }
}
puts "[llength $candidates] candidate cells"

# The slower twin of a master
proc slower {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}

# Cells on and beside the paths that end below a floor
# The paths of one search die at the next, so each is read at once. Returns the endpoints, the
# cells on the paths and the cells that load the paths' data nets.
proc short_paths {side} {
  global setup_limit hold_floor
  set ends {}
  set on_paths {}
  set beside_paths {}
  foreach corner {ss tt ff} {
    set limit [expr {$side eq "max" ? $setup_limit($corner) : $hold_floor($corner)}]
    if {[sta::worst_slack -$side -corner $corner] >= $limit} {
      continue
    }
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
                    -group_path_count 2000 -endpoint_path_count 1] {
      if {[get_property $path slack] >= $limit} {
        continue
      }
      lappend ends "$corner [get_full_name [get_property $path endpoint]] [get_property $path slack]"
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend on_paths [get_full_name $cell]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![sta::is_clock $pin]} {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend beside_paths [get_full_name [get_cells -of_objects $load]]
          }
        }
      }
    }
  }
  return [list $ends [lsort -unique $on_paths] [lsort -unique $beside_paths]]
}

# Leave the drivers of slow edges alone
# A slower twin also drives a slower edge. Only cells whose output edge is well inside the
# Liberty limit at SS change, and cells off every functional path (the scan_en and test_mode
# trees, timed only in the test modes) keep their threshold voltage.
set slew_limit $::env(RECOVER_VT_SLEW_LIMIT_PS)
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical_start [electrical_misses]
puts "slew and capacitance misses before: $electrical_start"

# Swap in rounds of falling headroom
# Each round moves every cell whose output has more setup slack than the round's threshold one
# step slower, then undoes, path by path, the round's swaps on every path that ends short of a
# floor, until none does.
foreach threshold $::env(RECOVER_VT_THRESHOLDS_PS) {
  set round {}
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate inst pin
    if {[slower [[$inst getMaster] getName]] eq "" || $pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < 1e20 && $slack - $setup_floor(ss) >= $threshold && [get_property $pin slew_max] <= $slew_limit} {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    set name [$inst getName]
    set twin [slower [[$inst getMaster] getName]]
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $twin]
    dict set round $name $master
    if {![dict exists $::first_master $name]} {
      dict set ::first_master $name $master
    }
  }
  set swapped [dict size $round]
  set undone 0
  for {set pass 0} {$pass < 20} {incr pass} {
    lassign [short_paths max] ends on_paths beside_paths
    lassign [short_paths min] hold_ends hold_on hold_beside
    lappend ends {*}$hold_ends
    lappend on_paths {*}$hold_on
    lappend beside_paths {*}$hold_beside
    if {![llength $ends]} {
      break
    }
    set undone_pass 0
    foreach name [lsort -unique $on_paths] {
      if {[dict exists $round $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $round $name]]
        dict unset round $name
        incr undone_pass
      }
    }
    # A path without a swap of the round can still be slowed or sped by a neighbour's input
    # capacitance, so the round's swaps on its nets go back too.
    if {!$undone_pass} {
      foreach name [lsort -unique $beside_paths] {
        if {[dict exists $round $name]} {
          [$block findInst $name] swapMaster [$db findMaster [dict get $round $name]]
          dict unset round $name
          incr undone_pass
        }
      }
    }
    incr undone $undone_pass
    if {!$undone_pass} {
      puts "FAIL recover_vt: paths end short of a floor with no swap of this round on them"
      foreach end [lrange $ends 0 9] {
        puts "  $end"
      }
      exit 1
    }
  }
  if {[llength [lindex [short_paths max] 0]] || [llength [lindex [short_paths min] 0]]} {
    puts "FAIL recover_vt: round at $threshold ps does not settle"
    exit 1
  }
  if {[electrical_misses] > $electrical_start} {
    puts "FAIL recover_vt: round at $threshold ps adds slew or capacitance misses"
    report_check_types -max_slew -max_capacitance -violators
    exit 1
  }
  puts [format "threshold %s ps: %d swapped, %d undone, setup %.1f/%.1f/%.1f ps" $threshold $swapped $undone \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -max -corner tt] [sta::worst_slack -max -corner ff]]
}

# Write the swaps and the database
# Swapping a master changes no wire, so the extracted wires still hold and the database is
# written from this session.
set output [open $::env(RECOVER_BUILD)/reports/recover_vt_swaps.txt w]
set changed 0
foreach name [lsort [dict keys $::first_master]] {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne [dict get $::first_master $name]} {
    puts $output "$name [dict get $::first_master $name] $now"
    incr changed
  }
}
close $output
set mix_after [vt_mix $block]
set summary [open $::env(RECOVER_BUILD)/reports/recover_vt_summary.txt w]
puts $summary "cells_swapped $changed"
puts $summary "cells_mended [llength $::mended]"
foreach vt {R L SL} {
  puts $summary "vt_${vt}_before [dict get $mix_before $vt]"
  puts $summary "vt_${vt}_after [dict get $mix_after $vt]"
}
foreach corner {ss tt ff} {
  puts $summary [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
close $summary
puts "$changed cells swapped, threshold voltage after: $mix_after"
write_db $::env(RECOVER_BUILD)/7_2_vt.odb
