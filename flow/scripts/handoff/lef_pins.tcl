# ---------------------------------------------------------------------------
# lef_pins.tcl : pin edges and supply pins of an abstract
# ---------------------------------------------------------------------------

set lef $::env(HANDOFF_LEF)

# ============================================================================
#  Expected edges
# ============================================================================
# The first pattern that matches a port gives its edge.
set expected [dict create \
  det_engine {* south} \
  ceanothus_det {
    ingest_*      west
    phase_west    west
    llr_*         east
    phase_east    east
    write_bus_in* north
    paddr*        north
    pwdata*       north
    prdata*       north
    psel          north
    penable       north
    pwrite        north
    pready        north
    pslverr       north
    presetn       north
    pclk          north
    clk_wr        north
    write_bus_out* south
    scan_in*      south
    scan_out*     south
    scan_en       south
    test_mode     south
    rst_n         south
    clk_ch        south
  }]

# ============================================================================
#  Abstract
# ============================================================================
set stream [open $lef]
set text [read $stream]
close $stream

set macro ""
set pin ""
set use ""
set rectangles [dict create]
set uses [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { dict set uses $pin SIGNAL; continue }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
  if {$pin eq ""} continue
  if {[regexp {^\s*USE\s+(\w+)} $line -> use]} { dict set uses $pin $use; continue }
  if {[regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> x1 y1 x2 y2]} {
    dict lappend rectangles $pin [list $x1 $y1 $x2 $y2]
  }
}
if {![dict exists $expected $macro]} { error "lef_pins: $lef holds macro '$macro', not a hand-off level" }
if {![info exists width]} { error "lef_pins: $lef gives no SIZE" }

# ============================================================================
#  Check
# ============================================================================
# A signal pin lies on an edge when one of its shapes touches it. Every
# signal pin must touch its own edge, and the supply must have pins.
set failures {}
set counts [dict create]
dict for {pin use} $uses {
  if {$use in {POWER GROUND}} {
    dict incr counts $use
    if {![dict exists $rectangles $pin]} { lappend failures "supply pin $pin has no shape" }
    continue
  }
  set edge ""
  foreach {pattern side} [dict get $expected $macro] {
    if {[string match $pattern $pin]} { set edge $side; break }
  }
  if {$edge eq ""} { lappend failures "$pin has no expected edge"; continue }
  if {![dict exists $rectangles $pin]} { lappend failures "$pin has no shape"; continue }
  set touches 0
  foreach box [dict get $rectangles $pin] {
    lassign $box x1 y1 x2 y2
    switch $edge {
      west  { set touches [expr {$touches || $x1 <= 0.0}] }
      east  { set touches [expr {$touches || $x2 >= $width}] }
      south { set touches [expr {$touches || $y1 <= 0.0}] }
      north { set touches [expr {$touches || $y2 >= $height}] }
    }
  }
  if {!$touches} { lappend failures "$pin is not on the $edge edge" }
  dict incr counts $edge
}
foreach use {POWER GROUND} {
  if {![dict exists $counts $use]} { lappend failures "no $use pin" }
}
if {[llength $failures]} {
  error "lef_pins: [file tail $lef]:\n[join [lrange $failures 0 19] \n]"
}
puts "[file tail $lef]: $macro $width by $height um, pins by edge: $counts"
