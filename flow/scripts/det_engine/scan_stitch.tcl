# ---------------------------------------------------------------------------
# scan_stitch.tcl : engine scan chains by clock domain and location
# ---------------------------------------------------------------------------

# Sourced by the placement stage after global placement, with the database
# and the flow constraints loaded.
set block [ord::get_db_block]

# ============================================================================
#  Clock domains
# ============================================================================
# A flop belongs to the root that its clock pin traces back to: the clk_ch
# port, through a clock gate or not, or the test mux of a divided clock.
set divided_roots [dict create]
foreach {clock domain} {clk_d2 d2 clk_d4 d4} {
  foreach pin [get_property [get_clocks $clock] sources] {
    dict set divided_roots [sta::sta_to_db_pin $pin] $domain
  }
}

proc clock_domain {net} {
  global divided_roots domain_of_net
  set start [$net getName]
  if {[dict exists $domain_of_net $start]} { return [dict get $domain_of_net $start] }
  set gated 0
  while {1} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk_ch] >= 0} {
      set domain [expr {$gated ? "gated_ch" : "free_ch"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan: clock net [$net getName] has no driver" }
    if {[dict exists $divided_roots $driver]} {
      set domain [dict get $divided_roots $driver]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  dict set domain_of_net $start $domain
  return $domain
}

# ============================================================================
#  Stitch units
# ============================================================================
# A synchronizer's second stage follows its first in the chain, so a first
# stage never ends a chain and feeds nothing but its own second stage.
set domain_of_net [dict create]
set units [dict create]
foreach domain $engine_chains { dict set units $domain {} }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *stage2_q* $name]} continue
  set flops [list $inst]
  if {[string match *stage1_q* $name]} {
    set second [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$second eq "NULL"} { error "scan: no second stage for $name" }
    lappend flops $second
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend units [clock_domain [[$inst findITerm CLK] getNet]] [list $x $y $flops]
}

# ============================================================================
#  Chain order
# ============================================================================
# Each chain snakes through an even number of columns, up the first and down
# the next, so it starts and ends at the south edge where its ports are.
set core [$block getCoreArea]
set report [open $::env(ENGINE_REPORTS)/scan_chains.txt w]
foreach domain $engine_chains index [lsearch -all $engine_chains *] {
  set members [dict get $units $domain]
  if {![llength $members]} { error "scan: no flops in the $domain domain" }
  set columns [expr {max(2, 2 * round(sqrt([llength $members] / 2.0) / 2))}]
  set width [expr {double([$core dx]) / $columns}]
  set keyed {}
  foreach unit $members {
    lassign $unit x y flops
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $flops]
  }
  set chain {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend chain {*}[lindex $unit 2]
  }

  # SDFH and SDFL have only QN, so every flop passes on the inverse of the bit
  # it holds. A bit shifted through n flops arrives inverted n times.
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. The port takes the last QN, and the tie and
  # any buffer that drove only the port go.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set unused [$scan_out getNet]
  $scan_out disconnect
  while {![llength [$unused getBTerms]] && [llength [$unused getITerms]] == 1} {
    set driver [[lindex [$unused getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "scan: scan_out\[$index\] is driven by $master [$driver getName], not a tie"
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $unused
    if {$input eq "NULL"} break
    set unused $input
  }
  $scan_out connect $previous

  puts $report [format "%-10s scan_in\[%d\] -> scan_out\[%d\] %6d flops, %3d columns" \
    $domain $index $index [llength $chain] $columns]
}
close $report
puts [exec cat $::env(ENGINE_REPORTS)/scan_chains.txt]
