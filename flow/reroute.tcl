# Routing after repair

# Note each net's pins and their places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins changed or moved since a note of net_pins
proc changed_nets {block before} {
  set after [net_pins $block]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {!([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      lappend changed $net
    }
  }
  return $changed
}

# Note each cell's master
proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only the new and resized cells
# Fill comes later, so the rows still have room. The other cells are locked meanwhile.
proc legalize_changed_cells {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count the cells added since a note of cell_masters whose names start with a prefix
proc added_cells {block masters prefix} {
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && [string match $prefix* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
