# ---------------------------------------------------------------------------
# clock_latency.tcl : clock branch and latency of each register
# ---------------------------------------------------------------------------

# A register belongs to the free clk_ch root, to the gated clk_ch branch or to
# a divided branch, as its clock pin traces back through the tree's buffers.
proc clock_branch {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk_ch] >= 0} {
      return free_ch
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *u_gate_ch* $name]} { return gated_ch }
    if {[string match *u_gate_d2* $name]} { return gated_d2 }
    if {[string match *u_gate_d4* $name]} { return gated_d4 }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return other }
    set net [[$inst findITerm A] getNet]
  }
}

# {clock seconds}: the latency of the clock's rising edge at a pin, late
# (max) or early (min), for every clock that reaches it upright
proc rising_latency {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || [tcl::mathfunc::$side $time [dict get $found $clock]] == $time} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Registers that make a generated clock: the divider flops, where the mode
# defines the divided clocks
proc divider_flops {} {
  set registers [lmap cell [all_registers -edge_triggered -cells] { get_full_name $cell }]
  set flops {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [$clock sources] {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        if {[get_full_name $cell] in $registers} { lappend flops [get_full_name $cell] }
      }
    }
  }
  return [lsort -unique $flops]
}

# {branch {{pin clock late_ps early_ps} ...}} over every register clock pin;
# clock gates are part of the tree and left out, and the divider flops form
# a branch of their own
proc branch_latencies {} {
  sta::worst_slack_cmd max
  set dividers [divider_flops]
  set branches [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    set branch [expr {[get_full_name [$pin instance]] in $dividers ? "dividers" : ""}]
    set late [rising_latency $pin max]
    set early [rising_latency $pin min]
    dict for {clock time} $late {
      if {![dict exists $early $clock]} continue
      dict lappend branches [expr {$branch ne "" ? $branch : [clock_branch $pin]}] \
        [list [get_full_name $pin] $clock [expr {$time * 1e12}] [expr {[dict get $early $clock] * 1e12}]]
    }
  }
  return $branches
}

# Mean late latency in ps of one branch's registers on one clock
proc branch_mean {branches branch clock} {
  set times {}
  foreach entry [dict get $branches $branch] {
    if {[lindex $entry 1] eq $clock} { lappend times [lindex $entry 2] }
  }
  if {![llength $times]} { error "clock tree: no $clock register on the $branch branch" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
