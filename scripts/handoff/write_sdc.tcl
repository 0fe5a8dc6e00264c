# Expanded constraints of one mode

source [file dirname [info script]]/routed_timing.tcl
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]

# Read the mode at both corners
# The budgets then count from the register whose arrival lies nearest the mean at SS and FF alike.
read_routed_block {SS FF} $sdc

# Write every value out
write_sdc -no_timestamp -digits 3 $output.raw

# Drop the released enables and repeated derates
# The enables only work around the kit's clock-gate arcs in this session and are no part of the
# constraints. Each macro derate comes once for each corner's copy of the macro library.
set input [open $output.raw]
set text [open $output.new w]
puts $text "# Aurichalcite-SR $mode constraints, written by scripts/handoff/write_sdc.tcl with OpenSTA write_sdc"
puts $text "# Times are in ps and capacitances in fF, the units of the kit's libraries."
set dropped 0
set written {}
while {[gets $input line] >= 0} {
  if {[string match "set_logic_dc *" $line]} {
    incr dropped
    continue
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $written $line]} {
      continue
    }
    dict set written $line 1
  }
  puts $text $line
}
close $input
close $text
file delete $output.raw
file rename -force $output.new $output
puts "wrote $output without $dropped released enables"
