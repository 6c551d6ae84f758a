# ---------------------------------------------------------------------------
# eco_cells.tcl : cell edits on the routed top, shared by the eco and slew
#                 stages
# ---------------------------------------------------------------------------

# The macros' outlines, in database units.
proc macro_boxes {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  return $macros
}

# A point moved sideways out of any macro, to the nearer side, and into
# the core, in database units.
proc clear_of_macros {x y macros} {
  set clearance 2000
  set core [[ord::get_db_block] getCoreArea]
  foreach macro $macros {
    if {$x > [$macro xMin] - $clearance && $x < [$macro xMax] + $clearance && $y > [$macro yMin] && $y < [$macro yMax]} {
      set x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - $clearance : [$macro xMax] + $clearance}]
    }
  }
  set x [expr {min(max($x, [$core xMin] + $clearance), [$core xMax] - $clearance)}]
  set y [expr {min(max($y, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
  return [list $x $y]
}

# Each cell's master and place, so that the cells that an edit adds,
# resizes or moves can be told from the rest.
proc cell_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

proc cell_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only those move. Then every signal net of a new, resized or moved
# cell loses its wires, and the incremental global route that the caller
# opened routes them again. Returns the number of nets.
proc legalize_and_unroute {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[cell_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[cell_unchanged $before $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  return [dict size $changed]
}
