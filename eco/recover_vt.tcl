# Threshold-voltage recovery

# Read the three corners' libraries, the layout and its extracted wires
define_corners ss tt ff
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
foreach corner {ss tt ff} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(RECOVER_LIB_DIR)/[file tail $lib]
      if {![file exists $lib]} {
        puts "FAIL recover_vt: no copy $lib of the sequential library (the timing stage writes it)"
        exit 1
      }
    }
    read_liberty -corner $corner $lib
  }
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
  set setup_floor($corner) [expr {min($::env(RECOVER_SETUP_FLOOR_[string toupper $corner]),
                                      [sta::worst_slack -max -corner $corner])}]
  set hold_floor($corner) [expr {min($::env(RECOVER_HOLD_FLOOR_[string toupper $corner]),
                                     [sta::worst_slack -min -corner $corner])}]
  puts [format "%s: setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" $corner \
    [sta::worst_slack -max -corner $corner] $setup_floor($corner) \
    [sta::worst_slack -min -corner $corner] $hold_floor($corner)]
}
foreach corner {ss tt ff} {
  set setup_limit($corner) [expr {min($setup_floor($corner) + $::env(RECOVER_VT_MARGIN_PS),
                                      [sta::worst_slack -max -corner $corner])}]
}

# Count cells by threshold voltage
proc vt_mix {block} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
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
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [list $inst [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
      break
    }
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

# Paths that end below a floor, worst first
# A setup path may end within the margin of its floor only where it already did.
proc short_paths {side} {
  global setup_limit hold_floor
  set paths {}
  foreach corner {ss tt ff} {
    set limit [expr {$side eq "max" ? $setup_limit($corner) : $hold_floor($corner)}]
    if {[sta::worst_slack -$side -corner $corner] < $limit} {
      foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
                      -group_path_count 2000 -endpoint_path_count 1] {
        if {[get_property $path slack] < $limit} {
          lappend paths $path
        }
      }
    }
  }
  return $paths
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
set ::first_master {}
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
    set paths [concat [short_paths max] [short_paths min]]
    if {![llength $paths]} {
      break
    }
    set undone_pass 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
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
      foreach path [lrange $paths 0 9] {
        puts "  [get_full_name [get_property $path endpoint]] [get_property $path slack]"
      }
      exit 1
    }
  }
  if {[llength [concat [short_paths max] [short_paths min]]]} {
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
