# ---------------------------------------------------------------------------
# pin_order.tcl : edge pin order files, read and written
# ---------------------------------------------------------------------------

# A file holds 'pin NAME EDGE LAYER OFFSET PITCH' rows, each edge's pins in
# rising offset, with the offset of the pin's centre along its edge from the
# die's south-west corner, and the pitch from the pin before it on that edge.
# An engine file adds 'spine EDGE' and 'orient ROW ORIENTATION' rows.
proc read_pin_order {path} {
  set order [dict create pins {} spine {} orient {}]
  set last [dict create]
  set names [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $fields]} continue
    set where "$path:$number"
    switch -- [lindex $fields 0] {
      pin {
        if {[llength $fields] != 6} { error "$where: a pin row has six fields" }
        lassign $fields - name edge layer offset pitch
        if {$edge ni {north south east west}} { error "$where: edge '$edge'" }
        if {![string is double -strict $offset]} { error "$where: offset '$offset'" }
        if {[dict exists $names $name]} { error "$where: $name listed twice" }
        dict set names $name 1
        if {[dict exists $last $edge]} {
          set step [expr {$offset - [dict get $last $edge]}]
          if {![string is double -strict $pitch] || abs($step - $pitch) > 0.0005 || $step <= 0} {
            error "$where: $name lies [format %.3f $step] um after the pin before it, pitch column says $pitch"
          }
        } elseif {$pitch ne "-"} {
          error "$where: the first pin on the $edge edge has pitch '$pitch', not '-'"
        }
        dict set last $edge $offset
        dict lappend order pins [list $name $edge $layer $offset]
      }
      spine {
        if {[llength $fields] != 2} { error "$where: a spine row has two fields" }
        dict set order spine [lindex $fields 1]
      }
      orient {
        if {[llength $fields] != 3} { error "$where: an orient row has three fields" }
        dict set order orient [lindex $fields 1] [lindex $fields 2]
      }
      default { error "$where: unknown row '[lindex $fields 0]'" }
    }
  }
  close $stream
  if {![llength [dict get $order pins]]} { error "$path: no pin rows" }
  return $order
}

# The signal pins of the block as pin rows, each edge in rising offset
proc pin_order_rows {block} {
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "port [$bterm getName] has [llength $bpins] pins" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
      set edge south; set along $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north; set along $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west; set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east; set along $y
    } else {
      error "port [$bterm getName] is not on the die edge"
    }
    lappend placed [list [$bterm getName] $edge [[$box getTechLayer] getName] $along]
  }

  set rows {}
  foreach edge {north east south west} {
    set previous {}
    foreach pin [lsort -integer -index 3 [lsearch -all -inline -index 1 $placed $edge]] {
      lassign $pin name - layer along
      set pitch [expr {$previous eq "" ? "-" : [format %.3f [expr {double($along - $previous) / $micron}]]}]
      lappend rows [format "pin     %-22s %-7s %-7s %10.3f  %8s" $name $edge $layer [expr {double($along) / $micron}] $pitch]
      set previous $along
    }
  }
  return $rows
}
