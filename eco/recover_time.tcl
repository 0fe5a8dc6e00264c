# Recovery timing session for one mode and corner

# Read the corner's libraries, the layout and its extracted wires
set mode $::env(RECOVER_MODE)
set corner $::env(RECOVER_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
source [file dirname [info script]]/recover_liberty.tcl
read_recover_liberty $corner
read_db $::env(RECOVER_ODB)
read_spef $::env(RECOVER_SPEF)

# Read the mode's constraints as sign-off reads them, with the tree built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]
set output [open $::env(RECOVER_TABLE) w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $output [join [list worst $mode $corner $setup $hold] \t]
puts [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

# List the worst path of each class
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    puts $output [join [list class $side [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
  }
}

# Count slew and capacitance misses, and time the tester's test-mode inputs
puts $output [join [list electrical [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]] \t]
foreach port {scan_en rst_n presetn} {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1] {
      puts $output [join [list port $side $port [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
    }
  }
}

# Time the paths through each candidate buffer
# A buffer whose output has less hold slack than the floor can never go, so only the others get
# a path search. Each row gives the buffer's delay on its worst hold path and the hold slack of
# every endpoint that a path through it reaches within the search window.
set floor $::env(RECOVER_HOLD_FLOOR_PS)
set window $::env(RECOVER_WINDOW_PS)
set searched 0
set input [open $::env(RECOVER_CANDIDATES)]
set candidates [split [read -nonewline $input] \n]
close $input
foreach name $candidates {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts $output [join [list missing $name] \t]
    continue
  }
  set out_pin [get_pins $name/Y]
  set in_pin [get_pins $name/A]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $in_pin] -filter "direction == output"]
  set driver_setup [expr {$driver eq "" ? "inf" : [get_property $driver slack_max]}]
  set pin_hold [get_property $out_pin slack_min]
  set pin_setup [get_property $out_pin slack_max]
  set row [list buffer $name $pin_hold $pin_setup $driver_setup]
  if {[string is double -strict $pin_hold] && $pin_hold < 1e20 && $pin_hold > $floor} {
    incr searched
    set paths [find_timing_paths -path_delay min -through $out_pin -group_path_count 400 \
      -endpoint_path_count 1 -slack_max [expr {$floor + $window}]]
    set delay 0
    foreach path $paths {
      set arrival_in ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $in_pin} {
          set arrival_in [get_property $point arrival]
        } elseif {$pin eq $out_pin && $arrival_in ne ""} {
          set delay [expr {max($delay, [get_property $point arrival] - $arrival_in)}]
        }
      }
    }
    lappend row $delay
    foreach path $paths {
      lappend row "[get_full_name [get_property $path endpoint]]=[get_property $path slack]"
    }
  }
  puts $output [join $row \t]
}
close $output
puts "$searched of [llength $candidates] candidates searched"
