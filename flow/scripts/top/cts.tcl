# ---------------------------------------------------------------------------
# cts.tcl : top clock trees, engine trunk and setup repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $top_build/4_place.odb
read_sdc $top_sdc
top_wire_rc
set_dont_use $top_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The trees route on M4 to
# M7, and M5's 19 ohm/um is the better estimate.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# A buffer at a point in microns, legalized later, between two nets. Its
# name is its output net's and a suffix, since an instance and a net of one
# name make the SPEF reader take the net's nodes for the instance's pins.
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# ============================================================================
#  Banks off the tree
# ============================================================================
# The tree builder would put the banks and the engines on one macro tree.
# Their clock pins are taken off now and get a tree of their own, tapped
# from the clk_d2 root.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off the tree"

# ============================================================================
#  clk_ch trunk to the engines
# ============================================================================
# Every engine pin lies on the spine's edge at its column's centre. The trunk
# climbs the middle channel from the south pin to the spine's centre, splits
# to the spine's north and south sides, and runs along each side as an H to
# the four pins there, so that all eight paths are alike in length and stages.
set port_net [[$block findBTerm clk_ch] getNet]
set engine_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "det_engine"} { lappend engine_pins $iterm }
}
if {[llength $engine_pins] != 8} { error "cts: expected 8 engine clock pins, found [llength $engine_pins]" }

set port_box [[lindex [[$block findBTerm clk_ch] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set north_y {}
set south_y {}
set columns {}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend columns [microns $x]
  if {[microns $y] > [microns [[$block getDieArea] yMax]] / 2} { lappend north_y [microns $y] } { lappend south_y [microns $y] }
}
set columns [lsort -real -unique $columns]
set north_y [lindex [lsort -real -unique $north_y] 0]
set south_y [lindex [lsort -real -unique $south_y] 0]
set spine_y [expr {($north_y + $south_y) / 2}]
if {[llength $columns] != 4} { error "cts: engine pins stand in [llength $columns] columns, not 4" }
set column_pitch [expr {([lindex $columns 3] - [lindex $columns 0]) / 3}]
puts [format "cts: trunk from x %.2f, engine pins at y %.2f and %.2f, columns %s" \
  $trunk_x $south_y $north_y [join [lmap x $columns { format %.2f $x }]]]

# A run of buffers along a row from x0 to x1, the last one named by the
# prefix and standing at x1. With a segment length, buffers stand between
# so that no wire of the run is longer than that. Returns the last net.
proc h_run {prefix input x0 x1 y segment} {
  set steps [expr {$segment > 0 ? max(1, int(ceil(abs($x1 - $x0) / double($segment)))) : 1}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set name [expr {$step == $steps ? $prefix : "${prefix}_run_$step"}]
    set next [add_net $name]
    add_buffer $name $::top_trunk_buffer [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] $y $net $next
    set net $next
  }
  return $net
}

# An H along one row: a buffer a column pitch either side of the centre,
# and under each a buffer at the two columns beside it. Returns the leaf
# nets by column.
proc h_tree {prefix input x y {segment 0}} {
  set leaves {}
  foreach half {west east} sign {-1 1} {
    set half_x [expr {$x + $sign * $::column_pitch}]
    set half_net [h_run ${prefix}_$half $input $x $half_x $y $segment]
    foreach quarter {0 1} quarter_sign {-1 1} {
      set leaf_x [expr {$half_x + $quarter_sign * $::column_pitch / 2}]
      set leaf_net [h_run ${prefix}_${half}_$quarter $half_net $half_x $leaf_x $y $segment]
      dict set leaves [format %.1f $leaf_x] $leaf_net
    }
  }
  return $leaves
}

# Climb of the middle channel, the first buffer at the pin
set climb [expr {int(ceil($spine_y / $top_trunk_step))}]
set net $port_net
for {set stage 0} {$stage < $climb} {incr stage} {
  set next [add_net clk_ch_trunk_climb_$stage]
  add_buffer clk_ch_trunk_climb_$stage $top_trunk_buffer $trunk_x [expr {1.0 + $stage * $spine_y / $climb}] $net $next
  set net $next
}
set climb_net $net

# Spine centre, then an H along each side of the spine
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set centre_net [add_net clk_ch_trunk_centre]
add_buffer clk_ch_trunk_centre $top_trunk_buffer $centre_x $spine_y $climb_net $centre_net
set side_y [dict create north [expr {$north_y - $top_trunk_inset}] south [expr {$south_y + $top_trunk_inset}]]
set leaf_nets {}
dict for {side y} $side_y {
  set side_net [add_net clk_ch_trunk_$side]
  add_buffer clk_ch_trunk_$side $top_trunk_buffer $centre_x $y $centre_net $side_net
  dict for {column leaf_net} [h_tree clk_ch_trunk_$side $side_net $centre_x $y $top_trunk_segment] {
    dict set leaf_nets $column,$y $leaf_net
  }
}

# Each engine pin moves to the leaf that stands at its column and side.
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] ok x y
  set side [expr {[microns $y] > $spine_y ? "north" : "south"}]
  set best ""
  set distance 1e9
  dict for {key leaf_net} $leaf_nets {
    lassign [split $key ,] leaf_x leaf_y
    set d [expr {abs($leaf_x - [microns $x]) + abs($leaf_y - [dict get $side_y $side])}]
    if {$d < $distance} { set distance $d; set best $leaf_net }
  }
  if {$distance > $top_trunk_inset + 1.0} {
    error "cts: no trunk leaf beside [[$iterm getInst] getName]/clk_ch ($distance um)"
  }
  $iterm disconnect
  $iterm connect $best
}

# ============================================================================
#  Top register trees
# ============================================================================
# The top's own clk_ch registers hang from the trunk at the spine's centre
# behind a root buffer of their own. The divider and the test inputs of the
# two clock muxes take the earliest tap, from the pin to a root buffer beside
# them. The
# divided trees are then padded after their muxes to meet the engines'
# divided registers, and the banks, which have no pads, lead them.
set mux_d2 [sta::sta_to_db_inst [get_cells -of_objects [get_pins {u_clock_reset?u_mux_d2?u_mux/Y}]]]
set mux_d4 [sta::sta_to_db_inst [get_cells -of_objects [get_pins {u_clock_reset?u_mux_d4?u_mux/Y}]]]

# The path from each divider flop to its mux, as {pin net} from the mux
# input back to the flop's output, and the flop
proc divider_path {first} {
  set path {}
  set pin $first
  while {1} {
    set net [$pin getNet]
    lappend path [list $pin $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [list $inst $path] }
    if {![regexp {^(BUF|INV|HB)} $master]} { error "cts: [$net getName] is driven by $master, not a divider flop" }
    set pin [$inst findITerm A]
  }
}

# The divider flop's output also feeds its next state and the scan chain.
# Hold repair on those loads once put fifteen buffers ahead of the mux and
# moved clk_d4 by 200 ps. Every load but the clock path therefore moves
# behind a buffer of its own, and the clock path's nets are set dont_touch.
# The flop itself stays free, since a dont_touch flop stops the tree builder.
# The path's cells are the smallest that synthesis gave, and the x1 mux took
# 50 ps into its tap, so each is resized to a stronger cell. The banks gain
# most, since they take no pads after the mux.
set divider_flops {}
foreach mux [list $mux_d2 $mux_d4] {
  lassign [divider_path [$mux findITerm A1]] flop path
  foreach step $path {
    lassign $step path_pin net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && $iterm ne $path_pin} { lappend loads $iterm }
    }
    if {[llength $loads]} {
      set data_net [add_net [$net getName]_data]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $data_net
      }
      lassign [[$net getFirstOutput] getAvgXY] ok x y
      add_buffer [$net getName]_data BUFx2_ASAP7_75t_L [microns $x] [microns $y] $net $data_net
    }
    $net setDoNotTouch 1
    set driver [[$net getFirstOutput] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} { $driver swapMaster [$db findMaster INVx3_ASAP7_75t_L] }
  }
  $flop swapMaster [$db findMaster SDFHx2_ASAP7_75t_L]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  lappend divider_flops $flop
}
lassign [[$mux_d2 findITerm Y] getAvgXY] ok x y
puts [format "cts: clk_d2 mux at %.1f %.1f" [microns $x] [microns $y]]
set divider_loads [concat [lmap flop $divider_flops { $flop findITerm CLK }] [$mux_d2 findITerm B1] [$mux_d4 findITerm B1]]

set regs_net [add_net clk_ch_regs]
set dividers_net [add_net clk_ch_dividers]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_ch_trunk_climb_0_buffer"} continue
  if {[$iterm getIoType] ne "INPUT"} continue
  $iterm disconnect
  $iterm connect [expr {$iterm in $divider_loads ? $dividers_net : $regs_net}]
}
if {[llength [$dividers_net getITerms]] != 4} { error "cts: the divider root holds [llength [$dividers_net getITerms]] pins, not 4" }
add_buffer clk_ch_regs_root $top_tree_buffer $trunk_x $spine_y $climb_net $regs_net
set dividers_tap [add_net clk_ch_dividers_tap]
add_buffer clk_ch_dividers_tap $top_trunk_buffer $trunk_x 1.0 $port_net $dividers_tap
# The four divider loads stand together, so their root buffer stands
# beside them and drives them without a tree: the tree builder gave them
# three levels, 55 ps.
set divider_x [expr {[tcl::mathop::+ {*}[lmap iterm $divider_loads { microns [lindex [$iterm getAvgXY] 1] }]] / 4}]
set divider_y [expr {[tcl::mathop::+ {*}[lmap iterm $divider_loads { microns [lindex [$iterm getAvgXY] 2] }]] / 4}]
add_buffer clk_ch_dividers_root $top_tree_buffer $divider_x $divider_y $dividers_tap $dividers_net

# Each divided clock drives a tap buffer beside its mux, since the mux is a
# small AO22 and the tree builder moves a root buffer to its sinks' centre.
# The registers hang from the tap behind a root buffer, and so do the banks
# on clk_d2.
set divided_taps {}
foreach {clock mux} [list clk_d2 $mux_d2 clk_d4 $mux_d4] {
  set mux_net [[$mux findITerm Y] getNet]
  set root_net [add_net ${clock}_regs]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  lassign [[$mux findITerm Y] getAvgXY] ok x y
  set tap_net [add_net ${clock}_tap]
  add_buffer ${clock}_tap $top_trunk_buffer [microns $x] [microns $y] $mux_net $tap_net
  add_buffer ${clock}_regs_root $top_tree_buffer [microns $x] [microns $y] $tap_net $root_net
  dict set divided_taps $clock $tap_net
}

# The banks take an H of their own along the row above them. Each H leaf
# stands over its column's four banks and drives one buffer for each bank,
# in the reader channel that the bank's clock pins face. A bank clock pin
# loads 25 fF, and a buffer for a pair's four pins took 52 ps, so each bank
# has its own. The tree builder's own tree for the banks was as deep as that
# of the 1,500 clk_d2 registers and left them no lead.
set bank_top 0
set banks [dict create]
foreach iterm $bank_pins {
  set inst [$iterm getInst]
  set bank_top [expr {max($bank_top, [microns [[$inst getBBox] yMax]])}]
  dict lappend banks [regsub {\.u_macro$} [$inst getName] {}] $iterm
}
set bank_y [expr {$bank_top + $top_bank_inset}]
set banks_net [add_net clk_d2_banks]
lassign [[$mux_d2 findITerm Y] getAvgXY] ok x y
add_buffer clk_d2_banks_root $top_trunk_buffer [microns $x] [microns $y] [dict get $divided_taps clk_d2] $banks_net
set bank_leaves [h_tree clk_d2_banks $banks_net $centre_x $bank_y]

set column_banks [dict create]
dict for {bank iterms} $banks {
  set xs [lmap iterm $iterms { microns [lindex [$iterm getAvgXY] 1] }]
  set bank_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set nearest [lindex [lsort -real -index 1 [lmap column [dict keys $bank_leaves] { list $column [expr {abs($column - $bank_x)}] }]] 0]
  if {[lindex $nearest 1] > $column_pitch / 2} { error "cts: no bank leaf beside $bank" }
  set column [lindex $nearest 0]
  set bank_net [add_net ${bank}_clock]
  add_buffer ${bank}_clock $top_trunk_buffer $bank_x $bank_y [dict get $bank_leaves $column] $bank_net
  foreach iterm $iterms { $iterm connect $bank_net }
  dict lappend column_banks $column $bank_x
}

# Each H leaf moves over the middle of its banks.
dict for {column xs} $column_banks {
  set leaf [[[dict get $bank_leaves $column] getFirstOutput] getInst]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  $leaf setLocation [expr {round($x * $dbu)}] [lindex [$leaf getLocation] 1]
}

# clk_wr and pclk drive their registers straight from the port.
set tree_nets [list clk_ch_regs clk_d2_regs clk_d4_regs \
  [[[$block findBTerm clk_wr] getNet] getName] [[[$block findBTerm pclk] getNet] getName]]

global_connect
detailed_placement

# ============================================================================
#  Trees
# ============================================================================
# Only the listed nets get a tree, so the trunk keeps its own buffers.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $top_tree_buffer -root_buf $top_tree_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
#  Insertion delay
# ============================================================================
source [file join [file dirname [info script]] clock_report.tcl]

# Lines of the clock report, also printed
set clock_report {}
proc note {line} {
  lappend ::clock_report $line
  puts "cts: $line"
}

# Pads a tree with delay buffers ahead of its root buffer until its sinks'
# mean arrival reaches the target. Each pad drives only the next one, so
# the root keeps the tree's load.
proc pad_tree {root clock target {pins {}} {tolerance {}}} {
  if {$tolerance eq ""} { set tolerance $::top_latency_tolerance }
  if {![llength $pins]} { set pins [sinks_of $root] }
  if {![llength $pins]} { error "cts: no sinks behind $root" }
  set root_buffer [[[$::block findNet $root] getFirstOutput] getInst]
  set root_input [get_pins [$root_buffer getName]/A]
  lassign [[$root_buffer findITerm A] getAvgXY] ok x y
  set pads 0
  set mean [mean_arrival $pins $clock]
  while {$mean < $target - $tolerance} {
    if {$pads >= $::top_max_pads} { error "cts: $root still at $mean ps after $pads pads, target $target ps" }
    insert_buffer -net [get_full_name [get_nets -of_objects $root_input]] -load_pins $root_input \
      -buffer_cell $::top_delay_buffer -location [list [microns $x] [microns $y]] -buffer_name ${root}_pad_$pads
    incr pads
    estimate_parasitics -placement
    set mean [mean_arrival $pins $clock]
  }
  note [format "%-22s %5d sinks %3d pads  mean %6.1f ps  target %6.1f ps" $root [llength $pins] $pads $mean $target]
  return $mean
}

# The tree builder leaves its leaves spread: the clk_d2 leaves came 620 to
# 681 ps, the east end latest. Each leaf buffer whose sinks come early takes
# delay buffers at its input, as many whole pads as fit below the latest
# leaf, in two rounds, so that a tree spreads over about one pad. The roots
# are padded after this.
proc equalize_leaves {root clock} {
  set leaves [dict create]
  set skipped 0
  foreach pin [sinks_of $root] {
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      dict lappend leaves [$inst getName] $pin
    } else {
      incr skipped
    }
  }
  if {![dict size $leaves]} {
    note "$root has no leaf buffers, $skipped sinks"
    return
  }
  set means [dict map {leaf pins} $leaves { mean_arrival $pins $clock }]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set pads 0
  foreach round {0 1} {
    dict for {leaf pins} $leaves {
      set count [expr {int(($latest - [dict get $means $leaf]) / $::top_pad_delay)}]
      lassign [[[$::block findInst $leaf] findITerm A] getAvgXY] ok x y
      for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell $::top_delay_buffer \
          -location [list [microns $x] [microns $y]] -buffer_name ${leaf}_pad_${round}_$pad
        incr pads
      }
    }
    estimate_parasitics -placement
    set means [dict map {leaf pins} $leaves { mean_arrival $pins $clock }]
  }
  note [format "%-22s %3d leaves %3d pads  leaf means %6.1f to %6.1f ps, were %6.1f to %6.1f ps, %d sinks off the leaves" \
    $root [dict size $leaves] $pads [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    $low $latest $skipped]
}
foreach {root clock} {clk_ch_regs clk_ch clk_d2_regs clk_d2 clk_d4_regs clk_d4} {
  equalize_leaves $root $clock
}

# The trunk is padded beside the pin to the engine pin target. The engines'
# registers then stand their own insertion behind the pin, and the top's
# registers are padded to meet them.
set engine_clock_pins [get_pins u_engine_*/clk_ch]
pad_tree clk_ch_trunk_climb_0 clk_ch $top_engine_pin_latency $engine_clock_pins
set engine_times [lmap pin $engine_clock_pins { arrival $pin clk_ch }]
set spread [expr {[tcl::mathfunc::max {*}$engine_times] - [tcl::mathfunc::min {*}$engine_times]}]
set engine_pin_mean [mean_arrival $engine_clock_pins clk_ch]
if {$spread > $top_engine_pin_window} {
  error [format "cts: engine pins spread over %.1f ps, more than %d ps" $spread $top_engine_pin_window]
}

# The engine's register latency behind its pin, by clock, is the mean at SS
# in the routed engine's own report, divider flops left out.
proc engine_latency {file} {
  if {![file exists $file]} { error "cts: no engine clock report $file" }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set start [lsearch -regexp $lines {^branch\s+clock\s+registers}]
  if {$start < 0} { error "cts: $file has no insertion table" }
  set sums [dict create]
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq ""} break
    if {![regexp {^(\S+)\s+(\S+)\s+(\d+)\s+\S+\s+(-?[0-9.]+)\s} $line -> branch clock count mean]} {
      error "cts: unparsed line in $file: $line"
    }
    if {$branch eq "dividers"} continue
    dict lappend sums $clock [list $count $mean]
  }
  set means [dict create]
  foreach clock {clk_ch clk_d2 clk_d4} {
    if {![dict exists $sums $clock]} { error "cts: $file gives no $clock registers" }
    set total 0
    set weighted 0.0
    foreach entry [dict get $sums $clock] {
      lassign $entry count mean
      incr total $count
      set weighted [expr {$weighted + $count * $mean}]
    }
    dict set means $clock [expr {$weighted / $total}]
  }
  return $means
}
set engine_latency [engine_latency $::env(TOP_ENGINE_CLOCK_REPORT)]
note [format "engine register latency behind its pin: %s" [dict map {clock mean} $engine_latency { format %.1f $mean }]]

# The extracted trunk reaches the engine pins earlier than these estimates,
# and the top's registers aim at the pins as extracted.
set engine_pin_extracted [expr {$engine_pin_mean - $top_trunk_extraction}]
pad_tree clk_ch_regs clk_ch [expr {$engine_pin_extracted + [dict get $engine_latency clk_ch]}]

# The divided registers meet the engines' divided registers. The banks,
# which take no pads before their H, must then lead the clk_d2 registers;
# where they cannot, the clk_d2 registers are padded later to keep the
# lead, which the skew across the boundary then pays.
set bank_mean [mean_arrival [sinks_of clk_d2_banks] clk_d2]
set bank_lead_estimate [expr {$top_bank_lead - $top_bank_lead_extraction}]
foreach clock {clk_d2 clk_d4} {
  set target [expr {$engine_pin_extracted + [dict get $engine_latency $clock]}]
  if {$clock eq "clk_d2" && $bank_mean + $bank_lead_estimate > $target} {
    note [format "banks at %.1f ps hold the clk_d2 registers %.1f ps past the engines'" \
      $bank_mean [expr {$bank_mean + $bank_lead_estimate - $target}]]
    set target [expr {$bank_mean + $bank_lead_estimate}]
  }
  pad_tree ${clock}_regs $clock $target
}
set divided_mean [mean_arrival [sinks_of clk_d2_regs] clk_d2]
# A pad moves the banks by about 30 ps, so they take one only when it
# brings them nearer their target: a lead of 55.7 ps became 23.9 ps when a
# pad went in 10.7 ps short of the target (first tree of run 13). Half a
# pad is the tolerance.
pad_tree clk_d2_banks clk_d2 [expr {$divided_mean - $bank_lead_estimate}] {} 15

# In the shift mode each mux passes its test input, which skips the divider
# flop and the path behind it, so the divided registers would be clocked
# earlier than in the functional mode, and shift hold repair would load
# paths that are critical for functional setup. The test input of each mux
# is delayed until it matches the divider path.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}
foreach mux [list $mux_d2 $mux_d4] {
  set name [$mux getName]
  set divided [pin_arrival [get_pins $name/A1]]
  set test [pin_arrival [get_pins $name/B1]]
  lassign [[$mux findITerm B1] getAvgXY] ok x y
  set pads 0
  while {$test < $divided - $top_latency_tolerance} {
    if {$pads >= $top_max_pads} { error "cts: test input of $name still $test ps against $divided ps" }
    insert_buffer -buffer_cell $top_delay_buffer -load_pins [get_pins $name/B1] \
      -buffer_name ${name}_test_pad_$pads -location [list [microns $x] [microns $y]]
    incr pads
    estimate_parasitics -placement
    set test [pin_arrival [get_pins $name/B1]]
  }
  note [format "%-22s divider path %6.1f ps, test input %6.1f ps, %d pads" $name $divided $test $pads]
}

set lead [clock_summary note]
# The lead is judged as the extracted layout will read it.
set extracted_lead [expr {$lead + $top_bank_lead_extraction}]
note [format "bank lead %.1f ps on placement parasitics, %.1f ps expected once extracted" $lead $extracted_lead]
set file [open $top_build/reports/5_cts_clock.txt w]
puts $file [join $clock_report \n]
close $file
if {$extracted_lead < 60 || $extracted_lead > 100} {
  error [format "cts: bank lead %.1f ps, %.1f ps once extracted, is outside 60 ps to 100 ps" $lead $extracted_lead]
}

global_connect
detailed_placement
write_db $top_build/5_cts_tree.odb

# ============================================================================
#  Constraints on the built tree
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take up once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
#  Setup repair at SS
# ============================================================================
# Hold is repaired after this, one sign-off mode and one corner to a
# session, since a session with both corners gives the divided clocks the
# slow corner's latency up to the divider.
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $top_build/5_cts_slow.odb
