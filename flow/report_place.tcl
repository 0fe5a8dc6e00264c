# Placement reports

source [file dirname [info script]]/load.tcl
load_stage 4_4_place.odb
estimate_parasitics -placement
set report_dir [stage_file reports]

# Critical paths
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/place_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# Summary
set summary [open $report_dir/place_summary.txt w]
foreach corner {ss ff} {
  puts $summary "setup_wns_ps_$corner [format %.1f [sta::worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_ps_$corner [format %.1f [sta::total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_ps_$corner [format %.1f [sta::worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_ps_$corner [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}

# Count cells by kind and flavor
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
array set count {cells 0 taps 0 macros 0 flops 0 clock_gates 0 buffers 0 L 0 SL 0 R 0}
array set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
      incr count(flops)
    }
    if {[string match ICG* $name]} {
      incr count(clock_gates)
    }
    if {[string match BUFx* $name]} {
      incr count(buffers)
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      incr count($flavor)
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
puts $summary "cells $count(cells)"
puts $summary "cell_area_um2 [format %.1f $area(cells)]"
puts $summary "taps $count(taps)"
puts $summary "macros $count(macros)"
puts $summary "macro_area_um2 [format %.1f $area(macros)]"
puts $summary "core_um [format %.3f [expr {[$core dx] / double($micron)}]] [format %.3f [expr {[$core dy] / double($micron)}]]"
puts $summary "utilization [format %.3f [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]]"
puts $summary "flops $count(flops)"
puts $summary "clock_gates $count(clock_gates)"
puts $summary "buffers $count(buffers)"
foreach flavor {L SL R} {
  puts $summary "vt_${flavor}_pct [format %.1f [expr {100.0 * $count($flavor) / $count(cells)}]]"
}

# Worst slack per pipeline stage
# Registers are grouped by the last sNN_ prefix in their hierarchical name (s05_path, u_s05_level),
# and the rest fall under "other".
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set stage other
  if {[regexp {.*(?:^|[._])s(\d\d)_} $name -> number]} {
    set stage "s$number"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![info exists stage_count($stage)]} {
    set stage_count($stage) 0
    set stage_setup($stage) INF
    set stage_hold($stage) INF
    set stage_failing($stage) 0
  }
  incr stage_count($stage)
  if {$setup ne "INF" && ($stage_setup($stage) eq "INF" || $setup < $stage_setup($stage))} {
    set stage_setup($stage) $setup
  }
  if {$hold ne "INF" && ($stage_hold($stage) eq "INF" || $hold < $stage_hold($stage))} {
    set stage_hold($stage) $hold
  }
  if {$setup ne "INF" && $setup < 0} {
    incr stage_failing($stage)
  }
}
set table [open $report_dir/place_stage_slack.txt w]
puts $table [format "%-8s %9s %12s %11s %9s" stage registers setup_ps hold_ps failing]
foreach stage [lsort [array names stage_count]] {
  puts $table [format "%-8s %9d %12s %11s %9d" $stage $stage_count($stage) \
    [expr {$stage_setup($stage) eq "INF" ? "-" : [format %.1f $stage_setup($stage)]}] \
    [expr {$stage_hold($stage) eq "INF" ? "-" : [format %.1f $stage_hold($stage)]}] $stage_failing($stage)]
}
close $table

# Slack through each clone
set clone_list [stage_file reports/clones.txt]
set clones 0
if {[file exists $clone_list]} {
  set input [open $clone_list]
  set output [open $report_dir/place_clone_slack.txt w]
  puts $output [format "%-60s %9s" register setup_ps]
  gets $input
  while {[gets $input line] >= 0} {
    set copy [lindex [split $line \t] 1]
    set pin [get_pins -quiet "$copy/QN"]
    set slack [expr {$pin eq "" ? "-" : [get_property $pin slack_max]}]
    puts $output [format "%-60s %9s" $copy [expr {[string is double $slack] ? [format %.1f $slack] : $slack}]]
    if {[string match *_clone* $copy]} {
      incr clones
    }
  }
  close $input
  close $output
}
puts $summary "clones $clones"
close $summary

# Layout picture
write_def [stage_file 4_4_place.def]
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/layout_place.png
