# Checks after global placement

source [file dirname [info script]]/load.tcl
load_stage 4_2_global_place.odb
set failures {}

# Read the items that check_setup lists under each warning
proc setup_findings {file args} {
  check_setup -verbose {*}$args > $file
  set channel [open $file]
  set items {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S+)} $line -> item]} {
      lappend items $item
    } elseif {[string trim $line] ne "" && ![string match Warning* $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}

# Constraints
# Clock-gate enables tied high have no arrival once the flow treats them as unknown, so they are
# the only endpoints that may stay unconstrained.
set tied_names {}
foreach pin $::tied_enables {
  lappend tied_names [get_full_name $pin]
}
set findings [setup_findings [stage_file reports/check_setup.txt] \
  -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
foreach item [setup_findings [stage_file reports/check_unconstrained.txt] -unconstrained_endpoints] {
  if {$item ni $tied_names} {
    lappend findings $item
  }
}
if {[llength $findings]} {
  puts "check_setup findings:"
  foreach item [lrange $findings 0 19] {
    puts "  $item"
  }
  lappend failures "check_setup reports [llength $findings] problems"
}

# Supplies
# The cells are not legalized yet, so the grid is checked with its fixed cells, and every other
# supply pin must be on its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    lappend failures "the $net grid is not connected"
  }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not on their supply net"
}

# Placement of the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] is unplaced or outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "global placement checks passed"
