# Constraints with the clock tree built

# Read the constraints again once the stage is loaded
# load_stage reads them before it marks the clock-gate enables that synthesis tied high, and
# OpenSTA passes no edge through such a gate. The APB port budgets then find no register to
# count from and fall back to the bare clock, 200 ps early. The second reading, with the tree
# built, counts every budget from its clock's mean arrival, as the clock tree stage does.
proc load_tree_constraints {name} {
  load_stage $name
  set ::clock_tree_built 1
  read_sdc $::mode_sdc
  set_propagated_clock [all_clocks]
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  foreach pin $::tied_enables {
    set_logic_dc $pin
  }
}
