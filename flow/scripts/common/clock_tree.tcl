# ---------------------------------------------------------------------------
# clock_tree.tcl : clock tree cells and sinks of a final database
# ---------------------------------------------------------------------------

file delete -force $::env(CLOCK_TREE_FILE)
read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { return [centre [$iterm getInst]] }
  return [list [microns $x] [microns $y]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# ============================================================================
#  Walk
# ============================================================================
# A walk passes buffers, inverters and clock gates and stops at register
# clock pins and macro pins, which are its sinks. It also stops at any other
# cell, and a test clock mux among these is noted with the input it was
# reached on, since its other clock input starts a divided clock. The walk
# of a divided clock passes its own mux.
set cells [dict create]
set sinks [dict create]
set reached [dict create]
set muxes {}
set joins {}
set stray {}

proc walk {clock root net {mux ""}} {
  set queue [list [list $net $root 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver level
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ::stray [list $clock $driver port/[$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [is_register_clock $iterm]} {
        set pin [pin_name $iterm]
        if {[dict exists $::sinks $pin]} { error "clock tree: $pin is reached by [dict get $::sinks $pin clock] and $clock" }
        dict set ::sinks $pin [dict create point [pin_point $iterm] clock $clock stages $level driver $driver]
        dict set ::reached $name $clock
      } elseif {[is_repeater $master] || $name eq $mux
                || ([string match ICG* $master] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        if {[dict exists $::cells $name]} { error "clock tree: $name is reached by [dict get $::cells $name clock] and $clock" }
        dict set ::cells $name [dict create master $master point [centre $inst] clock $clock level [expr {$level + 1}] driver $driver]
        lappend queue [list [output_net $inst] $name [expr {$level + 1}]]
      } elseif {[regexp {^AO22} $master]} {
        lappend ::muxes [list $clock $driver $iterm]
      } else {
        lappend ::stray [list $clock $driver [pin_name $iterm]]
      }
    }
  }
}

# A test mux's functional clock input is traced back through buffers and
# inverters to the divider flop that makes the divided clock. Returns the
# flop, or NULL for a mux that has none.
proc divider_of {mux reached} {
  foreach iterm [$mux getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm eq $reached} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[llength [lsearch -all -inline [lmap pin [$inst getITerms] { [$pin getMTerm] getSigType }] CLOCK]] && ![string match ICG* [$master getName]]} {
        return $inst
      }
      if {![is_repeater [$master getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

# ============================================================================
#  Clock ports
# ============================================================================
set roots {}
foreach port $::env(CLOCK_TREE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock tree: no port $port" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend roots [list $port $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  walk $port $port [$bterm getNet]
}

# ============================================================================
#  Divided clocks
# ============================================================================
# Each divided clock takes its name from its test mux, u_mux_d2 giving
# clk_d2, as the constraints define it on that mux's output. A mux input
# that traces back to no divider flop is another load.
set port_muxes $muxes
set muxes {}
set dividers {}
foreach entry $port_muxes {
  lassign $entry source driver iterm
  set mux [$iterm getInst]
  set flop [divider_of $mux $iterm]
  if {$flop eq "NULL" || ![regexp {mux_(d[0-9]+)} [$mux getName] -> suffix]} {
    lappend stray [list $source $driver [pin_name $iterm]]
    continue
  }
  set clock clk_$suffix
  if {[dict exists $dividers $clock]} { error "clock tree: two test muxes for $clock" }
  dict set dividers $clock [list $flop $mux $source $driver]
}
foreach clock [lsort [dict keys $dividers]] {
  lassign [dict get $dividers $clock] flop mux source driver
  if {![dict exists $reached [$flop getName]] || [dict get $reached [$flop getName]] ne $source} {
    error "clock tree: divider [$flop getName] of $clock is not clocked by $source"
  }
  lappend roots [list $clock [$flop getName] {*}[centre $flop]]
  walk $clock [$flop getName] [output_net $flop] [$mux getName]
  if {![dict exists $cells [$mux getName]]} { error "clock tree: $clock does not reach its mux [$mux getName]" }
  lappend joins [list $source $driver [$mux getName]]
}
foreach entry $muxes {
  lassign $entry clock driver iterm
  lappend stray [list $clock $driver [pin_name $iterm]]
}

# ============================================================================
#  Branches without sinks
# ============================================================================
# Buffers that take a divider output to its data loads are reached by the
# walk but end in no sink, and they are left out. A cell that drives a test
# mux input stays, and so does a dummy load of the tree builder, which has
# no output net.
set kept [dict create]
set dummies {}
dict for {name cell} $cells {
  if {[output_net [$block findInst $name]] eq "NULL"} { lappend dummies $name }
}
dict for {pin sink} $sinks {
  set name [dict get $sink driver]
  while {[dict exists $cells $name] && ![dict exists $kept $name]} {
    dict set kept $name 1
    set name [dict get $cells $name driver]
  }
}
foreach name [concat [lmap entry $joins { lindex $entry 1 }] $dummies] {
  while {[dict exists $cells $name] && ![dict exists $kept $name]} {
    dict set kept $name 1
    set name [dict get $cells $name driver]
  }
}
set dropped [expr {[dict size $cells] - [dict size $kept]}]
set cells [dict filter $cells script {name cell} { dict exists $kept $name }]
puts "clock tree: [llength $dummies] dummy loads, $dropped cells without sinks left out,\
  [llength $stray] other loads on clock nets"
foreach entry [lrange $stray 0 9] { puts "  other load: $entry" }

# ============================================================================
#  Counts and checks
# ============================================================================
set failed 0
puts [format "%-8s %6s %7s %7s %14s" clock cells sinks levels sink_stages]
foreach root $roots {
  set clock [lindex $root 0]
  set clock_cells [dict filter $cells script {name cell} { expr {[dict get $cell clock] eq $clock} }]
  set clock_sinks [dict filter $sinks script {pin sink} { expr {[dict get $sink clock] eq $clock} }]
  set levels [tcl::mathfunc::max 0 {*}[lmap cell [dict values $clock_cells] { dict get $cell level }]]
  set stages [lmap sink [dict values $clock_sinks] { dict get $sink stages }]
  set range [expr {[llength $stages] ? "[tcl::mathfunc::min {*}$stages] to [tcl::mathfunc::max {*}$stages]" : "-"}]
  puts [format "%-8s %6d %7d %7d %14s" $clock [dict size $clock_cells] [dict size $clock_sinks] $levels $range]
  set histogram [dict create]
  foreach stage [lsort -integer $stages] { dict incr histogram $stage }
  puts "         sinks by stages: [join [lmap {stage count} $histogram { string cat $count " at " $stage }] {, }]"
  if {![dict size $clock_sinks]} {
    puts "clock tree: FAIL $clock reaches no sink"
    set failed 1
  }
}

set missed {}
set registers 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![is_register_clock $iterm]} continue
    incr registers
    if {![dict exists $sinks [pin_name $iterm]]} { lappend missed [pin_name $iterm] }
  }
}
set macros 0
set missed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {![dict exists $reached [$inst getName]]} { lappend missed_macros [$inst getName] }
}
puts "clock tree: [expr {$registers - [llength $missed]}] of $registers register clock pins reached,\
  [expr {$macros - [llength $missed_macros]}] of $macros macros"
if {[llength $missed]} {
  puts "clock tree: FAIL [llength $missed] register clock pins reached by no clock, among them [join [lrange $missed 0 4] {, }]"
  set failed 1
}
if {[llength $missed_macros]} {
  puts "clock tree: FAIL [llength $missed_macros] macros reached by no clock, among them [join [lrange $missed_macros 0 4] {, }]"
  set failed 1
}

# ============================================================================
#  Longest hops
# ============================================================================
# Distance from each driver to its load, to show cells that stand far from
# what they drive.
set points [dict create]
foreach root $roots { dict set points [lindex $root 1] [lrange $root 2 3] }
dict for {name cell} $cells { dict set points $name [dict get $cell point] }
set hops {}
foreach table [list $cells $sinks] {
  dict for {name entry} $table {
    lassign [dict get $points [dict get $entry driver]] x0 y0
    lassign [dict get $entry point] x1 y1
    lappend hops [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [dict get $entry clock] [dict get $entry driver] $name]
  }
}
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 4] {
  puts [format "  longest hop %7.1f um  %-6s %s to %s" {*}$hop]
}

# ============================================================================
#  Tree file
# ============================================================================
# A tree that misses part of the design gets no file, so it is never drawn.
if {$failed} { error "clock tree: the walk misses part of the design" }

set die [$block getDieArea]
set file [open $::env(CLOCK_TREE_FILE) w]
puts $file "# Clock tree of [file tail $::env(CLOCK_TREE_DB)], written by clock_tree.tcl, in microns"
puts $file "# die x0 y0 x1 y1 | macro name x0 y0 x1 y1 | root clock name x y"
puts $file "# cell name master x y clock level driver | sink pin x y clock stages driver | join driver cell"
puts $file "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach root $roots { puts $file "root [join $root]" }
dict for {name cell} $cells {
  dict with cell { puts $file "cell $name $master [join $point] $clock $level $driver" }
}
dict for {pin sink} $sinks {
  dict with sink { puts $file "sink $pin [join $point] $clock $stages $driver" }
}
foreach entry $joins { puts $file "join [lrange $entry 1 2]" }
close $file
puts "clock tree: [dict size $cells] cells and [dict size $sinks] sinks written to $::env(CLOCK_TREE_FILE)"
