# ---------------------------------------------------------------------------
# crossing.tcl : nets whose wires cross the ECO's new cells
# ---------------------------------------------------------------------------

# The nets, other than those listed in skip (a dict by name), with a segment
# on M1 to M3 within 100 nm of one of the cells. Cells are indexed in 2 um
# buckets, so that each segment is compared with its neighbours only.
proc crossing_nets {cells skip} {
  set bucket 2000
  set margin 100
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set bx [expr {[lindex $cell 0] / $bucket}]} {$bx <= [lindex $cell 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $cell 1] / $bucket}]} {$by <= [lindex $cell 3] / $bucket} {incr by} {
        dict lappend boxes "$bx $by" $cell
      }
    }
  }

  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $path]} {
      while {!$hit && [$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[odb::dbWirePathShape_layer_get $path_shape] getName] ni {M1 M2 M3}} continue
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
          for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
            if {![dict exists $boxes "$bx $by"]} continue
            foreach cell [dict get $boxes "$bx $by"] {
              lassign $cell cx0 cy0 cx1 cy1
              if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} { set hit 1; break }
            }
          }
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
