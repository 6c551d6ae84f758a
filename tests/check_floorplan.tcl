# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed engine against floorplan and scan targets
# ---------------------------------------------------------------------------

# Targets of the specification, sections 2 and 9.1, and of the interface
# document, section 4
set target_utilization 0.58
set target_max_layer   M6
set target_chains      {free_ch gated_ch d2 d4}

source $::env(ENGINE_SETTINGS)
read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set max_level [[$tech findLayer $target_max_layer] getRoutingLevel]

set failures 0
set passes 0
proc check {condition message} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
  } else {
    incr failures
    puts "FAIL $message"
  }
}

# ============================================================================
#  Flow settings
# ============================================================================
check {abs($engine_utilization - $target_utilization) < 1e-6} "settings: utilization $engine_utilization, target $target_utilization"
check {$engine_chains eq $target_chains} "settings: chains $engine_chains, target $target_chains"
foreach {name layer} [list max_layer $engine_max_layer supply_layer $engine_supply_layer \
                           pin_layer $engine_pin_layer clock_layer $engine_min_clock_layer] {
  check {[[$tech findLayer $layer] getRoutingLevel] <= $max_level} "settings: $name $layer lies above $target_max_layer"
}
check {$engine_max_layer eq $target_max_layer} "settings: signals route to $engine_max_layer, target $target_max_layer"
check {$engine_supply_layer eq $target_max_layer} "settings: supply pins on $engine_supply_layer, target $target_max_layer"

# ============================================================================
#  Outline and starting utilization
# ============================================================================
set die [$block getDieArea]
set core [$block getCoreArea]
check {[$die dx] == [$die dy]} "outline: die is [$die dx] by [$die dy], not square"
check {[$core dx] == [$core dy]} "outline: core is [$core dx] by [$core dy], not square"
set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area_um2] getValue]
set start [expr {$synth_area * $micron * $micron / (double([$core dx]) * [$core dy])}]
check {abs($start - $target_utilization) <= 0.005} [format "outline: starting utilization %.3f, target %.2f" $start $target_utilization]

# ============================================================================
#  Keep-outs
# ============================================================================
# The core keeps the settings' margin from the outline on every side, and
# every cell is placed inside the core.
set margin [expr {round($engine_core_margin * $micron)}]
foreach {side inner outer} [list west [$core xMin] [$die xMin] south [$core yMin] [$die yMin] \
                                 east [$die xMax] [$core xMax] north [$die yMax] [$core yMax]] {
  check {$inner - $outer == $margin} "keep-out: $side margin [expr {$inner - $outer}], target $margin"
}
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check {$unplaced == 0} "keep-out: $unplaced cells are not placed"
check {$outside == 0} "keep-out: $outside cells lie outside the core"

# ============================================================================
#  Pins
# ============================================================================
set pin_layer [$tech findLayer $engine_pin_layer]
set centres [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      check {$level <= $max_level} "pins: $name on [[$box getTechLayer] getName], above $target_max_layer"
      if {$supply} {
        check {[[$box getTechLayer] getName] eq $engine_supply_layer} "pins: supply $name on [[$box getTechLayer] getName]"
      } else {
        check {[$box getTechLayer] eq $pin_layer} "pins: $name on [[$box getTechLayer] getName], not $engine_pin_layer"
        check {[$box yMin] == [$die yMin]} "pins: $name does not sit on the south edge"
        dict set centres $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {!$supply} { check {[dict exists $centres $name]} "pins: $name is not placed" }
}
set clock_x [dict get $centres clk_ch]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check {abs($clock_x - $middle) <= [$pin_layer getPitch]} "pins: clk_ch at [expr {double($clock_x) / $micron}] um, edge middle [expr {double($middle) / $micron}] um"
dict for {name x} $centres {
  if {[string match sample_* $name]} { check {$x < $clock_x} "pins: $name lies east of clk_ch" }
  if {[string match llr_* $name]} { check {$x > $clock_x} "pins: $name lies west of clk_ch" }
}

# The pins of the placed engine stand where the pin order file puts them.
source flow/scripts/common/pin_order.tcl
set order_file [expr {[info exists ::env(ENGINE_PIN_ORDER)] ? $::env(ENGINE_PIN_ORDER) : "flow/pins/det_engine.pins"}]
set listed [dict create]
foreach row [dict get [read_pin_order $order_file] pins] {
  dict set listed [lindex $row 0] [lrange $row 1 3]
}
set built [dict create]
foreach line [pin_order_rows $block] {
  dict set built [lindex $line 1] [lrange $line 2 4]
}
check {[dict size $listed] == [dict size $built]} "pin order: [dict size $listed] rows for [dict size $built] signal pins"
dict for {name place} $listed {
  set found [expr {[dict exists $built $name] ? [dict get $built $name] : "missing"}]
  check {[llength $found] == 3 && [lrange $found 0 1] eq [lrange $place 0 1] && abs([lindex $found 2] - [lindex $place 2]) < 0.0005} \
    "pin order: $name at $found, listed at $place"
}

# ============================================================================
#  Routing layers
# ============================================================================
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} { set layer [[$wire getBlockVia] getTopLayer] }
      check {[$layer getRoutingLevel] <= $max_level} "routing: [$net getName] has a shape on [$layer getName]"
    }
  }
}

# ============================================================================
#  Scan chains
# ============================================================================
# Inputs reached from a net, looking through buffers that repair added
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Ports reached from a net, looking through buffers
proc net_ports {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ports {*}[net_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}

# Clock domain of a flop, traced back to the clk_ch port or a test mux
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set gated 0
  while {1} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk_ch] >= 0} {
      return [expr {$gated ? "gated_ch" : "free_ch"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven" }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *u_mux_d2?u_mux $name]} {
      return d2
    } elseif {[string match *u_mux_d4?u_mux $name]} {
      return d4
    } else {
      return "driven by $master"
    }
  }
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  check {![regexp {^(DFF|DHL|DLL)} $master]} "scan: [$inst getName] is a $master, not a scan flop"
  if {[string match SDF* $master]} { dict set scan_flops [$inst getName] 0 }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [dict create]
foreach iterm [net_loads $scan_enable] {
  if {[[$iterm getMTerm] getName] eq "SE"} { dict set enable_loads [[$iterm getInst] getName] 1 }
}

foreach domain $target_chains index {0 1 2 3} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {"scan_out\[$index\]" ni [net_ports $net]} {
    set next [lmap iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      $iterm getInst
    }]
    check {[llength $next] == 1} "scan: chain $index has [llength $next] scan inputs after $length flops"
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    set name [$flop getName]
    check {[dict exists $scan_flops $name] && [dict get $scan_flops $name] == 0} "scan: $name is not an unvisited scan flop"
    dict set scan_flops $name 1
    set flop_domain [clock_domain $flop]
    check {$flop_domain eq $domain} "scan: $name in chain $index ($domain) is clocked by $flop_domain"
    incr length
    set last $name
    set net [[$flop findITerm QN] getNet]
  }
  check {$length > 0} "scan: chain $index is empty"
  check {![string match *stage1_q* $last]} "scan: chain $index ends on a synchronizer's first stage $last"
  puts [format "chain %d %-9s %6d flops" $index $domain $length]
}
dict for {name visited} $scan_flops {
  check {$visited} "scan: $name is on no chain"
  set inst [$block findInst $name]
  check {[dict exists $enable_loads $name]} "scan: $name takes no scan enable from scan_en"
  if {[string match *stage1_q* $name]} {
    set others [lsort -unique [lmap iterm [net_loads [[$inst findITerm QN] getNet]] { [$iterm getInst] getName }]]
    check {$others eq [list [string map {stage1_q stage2_q} $name]]} "scan: first stage $name feeds $others"
  }
}

# ============================================================================
#  Result
# ============================================================================
puts "check_floorplan: $passes passed, $failures failed"
if {$failures} { exit 1 }
