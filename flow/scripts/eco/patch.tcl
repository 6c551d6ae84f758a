# ---------------------------------------------------------------------------
# patch.tcl : bank bypass and engine-stage copies on the routed top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] crossing.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $top_sdc
top_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment

# Fillers come out for the ECO and its repair. The final stage puts back
# each one that no new cell covers, under its own name and in its own place.
set stream [open $top_build/7_fillers.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
}
close $stream
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set released_nets [dict create]
foreach net [$block getNets] { dict set released_nets [$net getName] 1 }

set changed_nets [dict create]
set added_cells {}

# Instance and net helpers
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# A net never takes an instance's name, because a SPEF node net:N would
# then read as a pin of that instance.
proc add_net {name} {
  set name ${name}_net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  dict set ::changed_nets $name $net
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}

# The only net that an input port's buffer drives
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "$port has [llength $loads] loads, expected its port buffer" }
  set buffer [[lindex $loads 0] getInst]
  return [[$buffer getFirstOutput] getNet]
}

# ============================================================================
#  Bank bypass
# ============================================================================
# For each bank, read data bit i leaves the macro on a net of its own into
# an AO22 that gives (read data & ~test_mode) | (write data & test_mode)
# on the old read data net. The write data is the net on the macro's own
# write pin of the same bit. A buffer and an inverter of test_mode drive
# the select pins of each group of 15 gates.
#
# The select cells hang on a buffer of their own beside test_mode's port
# buffer, so that repair can build their tree without touching the
# released net.
set released_test_mode [port_net test_mode]
lassign [[[$released_test_mode getFirstOutput] getInst] getLocation] x y
set test_mode_root [add_cell BUFx6f_ASAP7_75t_R eco12_test_mode $x [expr {$y + 1080}]]
set test_mode_net [add_net eco12_test_mode]
attach $test_mode_root A $released_test_mode
attach $test_mode_root Y $test_mode_net

set bypass_cells 0
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  incr macro_count
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  set tag [string map {. _} $bank]
  set box [$inst getBBox]

  set bits {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set read [$inst findITerm "rdata_out\[$bit\]"]
    set read_net [$read getNet]
    if {$read_net eq "NULL" || [llength [$read_net getITerms]] < 2} continue
    lappend bits $bit
  }
  if {[llength $bits] != 60} { error "$bank has [llength $bits] read data bits in use, expected 60" }

  set side [expr {[lindex [pin_xy [$inst findITerm "rdata_out\[[lindex $bits 0]\]"]] 0] < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]

  # The gates are spread over the macro's height in the channel that its pin
  # edge faces, because at the read pins alone the 60 gates and the reader's
  # own cells left 753 routing violations that the router could not clear.
  # With one select pair for all 60, the two select nets still held most of
  # the 360 violations left, so each group of 15 gates has its own pair.
  set pitch [expr {([$box yMax] - [$box yMin]) / [llength $bits]}]
  set group_size 15
  set index 0
  foreach bit $bits {
    if {$index % $group_size == 0} {
      set group [expr {$index / $group_size}]
      set group_y [expr {[$box yMin] + ($index + $group_size / 2.0) * $pitch}]
      set select_buffer [add_cell BUFx2_ASAP7_75t_R eco12_select_${tag}_$group [expr {$edge + $side * 5000}] $group_y]
      set select_inverter [add_cell INVx2_ASAP7_75t_R eco12_select_n_${tag}_$group [expr {$edge + $side * 5000}] [expr {$group_y + 540}]]
      set select [add_net eco12_select_${tag}_$group]
      set select_n [add_net eco12_select_n_${tag}_$group]
      attach $select_buffer A $test_mode_net
      attach $select_buffer Y $select
      attach $select_inverter A $test_mode_net
      attach $select_inverter Y $select_n
    }
    set read [$inst findITerm "rdata_out\[$bit\]"]
    set write [$inst findITerm "wdata_in\[$bit\]"]
    set read_net [$read getNet]
    set write_net [$write getNet]
    if {$write_net eq "NULL"} { error "$bank write data bit $bit has no net" }
    set y [expr {[$box yMin] + ($index + 0.5) * $pitch}]
    incr index
    set bypass [add_cell AO22x1_ASAP7_75t_R eco12_bypass_${tag}_$bit [expr {$edge + $side * 2500}] $y]
    set macro_net [add_net eco12_macro_data_${tag}_$bit]
    attach $inst "rdata_out\[$bit\]" $macro_net
    attach $bypass A1 $macro_net
    attach $bypass A2 $select_n
    attach $bypass B1 $write_net
    attach $bypass B2 $select
    attach $bypass Y $read_net
    incr bypass_cells
  }
}
if {$macro_count != 16} { error "found $macro_count register-file macros, expected 16" }
puts "eco: $bypass_cells bypass cells at $macro_count banks"

# ============================================================================
#  Engine-stage copies
# ============================================================================
# Copy 0 of each register stays in the spine, where synthesis merged it with
# the top's own second stage. Copies 1 to 7 stand beside their engine's
# pins, and each drives its pin through an inverter, since the scan flop
# has only QN.
#
# The nearest point of the clk_ch tree is the trunk net at the engine's
# clock pin, which the clock reaches about 300 ps at SS before copy 0, the
# register that feeds the copies, and the engine's port registers. Clocked
# there, a copy would miss the skew targets and need that much hold delay
# into the engine and along the scan chain. Each engine's two copies
# therefore hang on a chain of BUFx2 cells from that net, as long as the
# difference between copy 0's clock and the pin at SS, at 25 ps a stage.
proc stage_register {name engine} { return "u_clock_reset.$name\\\[$engine\\\]\$_DFF_P_" }

set first_clock [get_pins [stage_register engine_ch_reset 0]/CLK]
if {[llength $first_clock] != 1} { error "no clock pin on [stage_register engine_ch_reset 0]" }
set top_arrival [get_property $first_clock arrival_max_rise]
puts "eco: clk_ch arrival at copy 0 [format %.1f $top_arrival] ps"

set stage_delay 25.0
set copies {}
set old_stage_nets {}
set stage_clocks [dict create]
for {set engine 1} {$engine < 8} {incr engine} {
  set macro [$block findInst u_engine_$engine]
  set clock_pin [$macro findITerm clk_ch]
  set pin_arrival [get_property [get_pins u_engine_$engine/clk_ch] arrival_max_rise]
  set stages [expr {max(1, round(($top_arrival - $pin_arrival) / $stage_delay))}]
  lassign [pin_xy $clock_pin] x y
  set engine_box [$macro getBBox]
  set inward [expr {$y <= [$engine_box yMin] + 1000 ? -1 : 1}]
  set net [$clock_pin getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [add_cell BUFx2_ASAP7_75t_R eco12_stage_clock_${engine}_$stage \
      [expr {$x + ($stage - $stages / 2) * 1500}] [expr {$y + $inward * 6000}]]
    attach $buffer A $net
    set net [add_net eco12_stage_clock_${engine}_$stage]
    attach $buffer Y $net
  }
  dict set stage_clocks $engine $net
  puts "eco: engine $engine clock pin at [format %.1f $pin_arrival] ps, $stages buffers to its copies"
}

# The copies take their D input from a buffer beside copy 0, whose net
# repair then buffers across the die, since the inverter that feeds copy 0
# is sized for it and its own second-stage load alone.
foreach {register pin} {engine_ch_reset ch_reset engine_divider_hold divider_hold} {
  set first [$block findInst [stage_register $register 0]]
  if {$first eq "NULL"} { error "no register [stage_register $register 0]" }
  set first_master [[$first getMaster] getName]
  lassign [$first getLocation] x y
  set tap [add_cell BUFx4f_ASAP7_75t_R eco12_stage_data_$register $x [expr {$y + 1080}]]
  set data_net [add_net eco12_stage_data_$register]
  attach $tap A [[$first findITerm D] getNet]
  attach $tap Y $data_net
  for {set engine 1} {$engine < 8} {incr engine} {
    if {[$block findInst [stage_register $register $engine]] ne "NULL"} { error "[stage_register $register $engine] exists already" }
    set macro [$block findInst u_engine_$engine]
    set engine_pin [$macro findITerm $pin]
    lassign [pin_xy $engine_pin] x y
    set engine_box [$macro getBBox]
    set inward [expr {$y <= [$engine_box yMin] + 1000 ? -1 : 1}]

    set flop [add_cell $first_master [stage_register $register $engine] $x [expr {$y + $inward * 3000}]]
    set inverter [add_cell INVx2_ASAP7_75t_R eco12_stage_${register}_$engine $x [expr {$y + $inward * 1500}]]
    set output [add_net eco12_stage_${register}_qn_$engine]
    set engine_net [add_net eco12_stage_${register}_$engine]
    dict set changed_nets [[$engine_pin getNet] getName] [$engine_pin getNet]
    if {[lsearch -exact $old_stage_nets [$engine_pin getNet]] < 0} { lappend old_stage_nets [$engine_pin getNet] }
    attach $flop D $data_net
    attach $flop CLK [dict get $stage_clocks $engine]
    attach $flop QN $output
    attach $inverter A $output
    attach $inverter Y $engine_net
    attach $macro $pin $engine_net
    lappend copies $flop
  }
}
puts "eco: [llength $copies] engine-stage copies"

# Buffers of the old stage tree left without load are removed, walking up
# from each engine pin's old net.
set removed {}
foreach net $old_stage_nets {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    dict unset changed_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set changed_nets [$input getName] $input
    set net $input
  }
}
puts "eco: removed [llength $removed] cells without load: [join $removed {, }]"

# ============================================================================
#  Scan
# ============================================================================
# Each copy takes the scan enable of the nearest top scan flop, and goes
# into the clk_ch chain (scan_in[32] to scan_out[32]) at the link where it
# adds the least wire.
proc scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

# The chain as a list of {flop si_net}: the net that reaches each flop's SI
# pin, through any buffers, starting from the scan input port.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set links {}
  set seen [dict create]
  while {1} {
    set next ""
    set frontier [list $net]
    while {$next eq "" && [llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} { set next [list $inst $current]; break }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend frontier [[$inst getFirstOutput] getNet] }
      }
      if {$next eq "" && [lsearch -exact [lmap term [$current getBTerms] { $term getName }] [$end getName]] >= 0} {
        return $links
      }
    }
    if {$next eq ""} { error "chain $chain breaks after [llength $links] flops" }
    lassign $next inst si_net
    if {[dict exists $seen [$inst getName]]} { error "chain $chain loops at [$inst getName]" }
    dict set seen [$inst getName] 1
    lappend links $next
    set net [[$inst findITerm QN] getNet]
  }
}

proc location {object} {
  if {![catch {$object getLocation} point]} { return $point }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain [trace_chain 32]
set chain_start [$block findBTerm "scan_in\[32\]"]
puts "eco: chain 32 holds [llength $chain] flops before the copies"

foreach flop $copies {
  # nearest scan enable
  set best ""
  foreach inst [$block getInsts] {
    if {![scan_flop $inst] || [lsearch -exact $copies $inst] >= 0} continue
    set d [distance $inst $flop]
    if {$best eq "" || $d < $best_distance} { set best $inst; set best_distance $d }
  }
  attach $flop SE [[$best findITerm SE] getNet]

  # cheapest link: between flop A (or the port) and the next flop B
  set best_index -1
  set best_cost 0
  for {set index 0} {$index < [llength $chain]} {incr index} {
    lassign [lindex $chain $index] next si_net
    set previous [expr {$index > 0 ? [lindex [lindex $chain [expr {$index - 1}]] 0] : $chain_start}]
    set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best_index < 0 || $cost < $best_cost} { set best_index $index; set best_cost $cost }
  }
  # A link out of a release 1.1 flop or the port starts with a buffer beside
  # it, so that the flop's QN, which also drives its function, does not
  # carry the wire to the copy. Without it phase_west's QN reached 490 ps
  # of slew and its output path lost 120 ps at SS.
  lassign [lindex $chain $best_index] next si_net
  set previous [expr {$best_index > 0 ? [lindex [lindex $chain [expr {$best_index - 1}]] 0] : $chain_start}]
  if {[lsearch -exact $copies $previous] < 0} {
    lassign [location $previous] x y
    set scan_buffer [add_cell BUFx2_ASAP7_75t_R eco12_scan_[llength $added_cells] $x [expr {$y + 540}]]
    attach $scan_buffer A $si_net
    set si_net [add_net [$scan_buffer getName]]
    attach $scan_buffer Y $si_net
  }
  attach $flop SI $si_net
  attach $next SI [[$flop findITerm QN] getNet]
  set chain [lreplace $chain $best_index $best_index [list $flop $si_net] [list $next [[$flop findITerm QN] getNet]]]
}
set chain [trace_chain 32]
puts "eco: chain 32 holds [llength $chain] flops after the copies"
if {[llength $chain] != 50} { error "chain 32 holds [llength $chain] flops, expected 50" }

# ============================================================================
#  Legalize and route globally
# ============================================================================
# Unchanged cells stay locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# One free site on each side of every new cell keeps room for pin access.
set_placement_padding -instances [get_cells [lmap inst $added_cells { $inst getName }]] -left 1 -right 1
global_connect
detailed_placement
set_placement_padding -instances [get_cells [lmap inst $added_cells { $inst getName }]] -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ============================================================================
#  Nets of the ECO
# ============================================================================
# The nets that the ECO creates (the test_mode tree, the select nets, the
# copies' data net, clock branches and scan links) are repaired for slew and
# capacitance on placement parasitics, before the first route, because the
# flow constraints leave test_mode free. Every net of release 1.1 is held as
# it is.
set own_cells [dict create]
foreach inst $added_cells { dict set own_cells [$inst getName] 1 }
set held {}
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach net $held { $net setDoNotTouch 0 }

set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [dict exists $own_cells $name]} continue
  if {![$inst rename eco12_patch_$name]} { error "cannot rename $name to eco12_patch_$name" }
  lappend added_cells $inst
  incr repaired
}
puts "eco: $repaired buffers on the ECO's own nets"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
  }
}

# Release 1.1 wires on M1 to M3 that cross a new cell are routed again too.
# Left in place, they kept the router at 364 violations around the bypass
# gates' pins for 60 iterations.
set crossing [crossing_nets $added_cells $changed_nets]
foreach net $crossing { dict set changed_nets [$net getName] $net }
puts "eco: [llength $crossing] release 1.1 nets cross a new cell on M1 to M3 and are routed again"

dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

puts "eco: [llength $added_cells] cells added, [llength $removed] removed, [dict size $changed_nets] nets to route"
write_db $top_build/7_patch.odb
