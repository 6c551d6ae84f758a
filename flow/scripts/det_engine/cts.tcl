# ---------------------------------------------------------------------------
# cts.tcl : engine clock tree, branch balance, setup and SS hold repair
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
source [file dirname [info script]]/clock_latency.tcl
set build $::env(ENGINE_BUILD)

read_db $build/place.odb
set block [ord::get_db_block]
read_sdc $::env(ENGINE_SDC)
source $engine_platform_dir/setRC.tcl
set_routing_layers -signal $engine_min_layer-$engine_max_layer -clock $engine_min_clock_layer-$engine_max_layer
set_dont_use $engine_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set_max_fanout $engine_max_fanout [current_design]

# ============================================================================
#  Divided clock path
# ============================================================================
# Each divided branch starts behind a divider flop, its output inverter, the
# test mux and the gate, about 140 ps that the clk_ch branch does not have.
# The wrappers and synthesis give these cells at their smallest drive, and
# the mux alone took 88 ps at 150 ps of slew into the wire to its gate. Every
# cell on the path is therefore resized to a strong SLVT cell, and the clk_ch
# gate alike, so that the three gates match.
set db [ord::get_db]
set resized {
  u_clocks.u_mux_d2.u_mux   AO22x2_ASAP7_75t_SL
  u_clocks.u_mux_d4.u_mux   AO22x2_ASAP7_75t_SL
  u_clocks.u_gate_ch.u_icg  ICGx2_ASAP7_75t_SL
  u_clocks.u_gate_d2.u_icg  ICGx2_ASAP7_75t_SL
  u_clocks.u_gate_d4.u_icg  ICGx2_ASAP7_75t_SL
  u_clocks.div2$_DFF_P_     SDFHx2_ASAP7_75t_SL
  u_clocks.div4$_DFF_P_     SDFHx2_ASAP7_75t_SL
}
foreach mux {u_clocks.u_mux_d2.u_mux u_clocks.u_mux_d4.u_mux} {
  set inverter [[[[$block findInst $mux] findITerm A1] getNet] getFirstOutput]
  lappend resized [[$inverter getInst] getName] INVx2_ASAP7_75t_SL
}
foreach {name master} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "cts: no instance $name on the divided clock path" }
  if {![$inst swapMaster [$db findMaster $master]]} { error "cts: $name cannot take $master" }
}

# ============================================================================
#  Clock tree
# ============================================================================
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks
# run on M5 at 19 ohm/um, so the tree builder is given the M5 values.
set_wire_rc -clock -layer M5

# The port net feeds the free root: dividers, port, reset and enable
# registers, the clk_ch gate and the test inputs of both muxes. Each gate
# then drives its own branch. The tree builder would delay the free root's
# registers by the gated branch's depth, which puts the dividers and both
# divided branches 150 ps later still, so it is told to ignore the depth
# behind the gates, and the branches are balanced below by hand. SLVT tree
# buffers and clusters of up to 30 sinks within 60 um took the clk_d4
# branch, the latest, from 387 ps to 306 ps. Repair after the tree stops
# with ODB-0445 on a non-default rule, so the tree keeps the default rule.
set tree_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -apply_ndr none -no_insertion_delay
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ============================================================================
#  Divider outputs
# ============================================================================
# Each divider flop reaches its mux through an inverter, and its output also
# feeds the divider's next state, the edge kinds, the phase load and the scan
# chain. These loads sit at the leaves' latency, 245 ps after the flop, and
# hold repair on them once put its buffers ahead of the mux and moved clk_d2
# by 300 ps. Every load but the clock path therefore moves behind a buffer of
# its own, and the clock path's nets are kept from repair.
foreach mux {u_clocks.u_mux_d2.u_mux u_clocks.u_mux_d4.u_mux} {
  set path_pin [[$block findInst $mux] findITerm A1]
  while {1} {
    set net [$path_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts: [$net getName] on the divider path has no driver" }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && $iterm ne $path_pin} { lappend loads $iterm }
    }
    if {[llength $loads]} {
      set data_net [odb::dbNet_create $block [$net getName]_data]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $data_net
      }
      set data_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] [$net getName]_data_buffer]
      $data_buffer setLocation {*}[[$driver getInst] getLocation]
      $data_buffer setPlacementStatus PLACED
      [$data_buffer findITerm A] connect $net
      [$data_buffer findITerm Y] connect $data_net
    }
    $net setDoNotTouch 1
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDF* $master]} break
    if {![regexp {^(INV|BUF)} $master]} { error "cts: the divider path of $mux passes $master" }
    set path_pin [[$driver getInst] findITerm A]
  }
}
estimate_parasitics -placement
detailed_placement

# ============================================================================
#  Branch balance
# ============================================================================
# The tree builder takes each gate as one sink of the root and does not see
# that the divided branches start behind a divider flop and a test mux. Each
# branch whose registers are clocked earlier than the latest branch gets
# delay buffers ahead of its gate, one at a time, until its mean latency is
# less than three quarters of a buffer short of the latest branch's. A branch
# left a little early keeps clk_ch insertion down, and the 60 ps allowed
# between branches absorbs it. Balance is judged in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set delay_buffer BUFx2_ASAP7_75t_L
set branch_gates {
  gated_ch {clk_ch u_clocks.u_gate_ch.u_icg}
  gated_d2 {clk_d2 u_clocks.u_gate_d2.u_icg}
  gated_d4 {clk_d4 u_clocks.u_gate_d4.u_icg}
}
proc branch_means {branch_gates} {
  set branches [branch_latencies]
  dict map {branch gate} $branch_gates { branch_mean $branches $branch [lindex $gate 0] }
}

set micron [$block getDbUnitsPerMicron]
set means [branch_means $branch_gates]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts "clock balance: [dict map {name mean} $means { format %.1f $mean }]"
set added 0
dict for {branch gate} $branch_gates {
  set step 20.0
  while {$target - [dict get $means $branch] >= 0.75 * $step} {
    set gate_inst [$block findInst [lindex $gate 1]]
    lassign [$gate_inst getLocation] x y
    incr added
    set name clock_delay_${branch}_$added
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$gate_inst getName]/CLK] \
      -buffer_name $name -net_name $name -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    estimate_parasitics -placement
    set before [dict get $means $branch]
    set means [branch_means $branch_gates]
    set step [expr {max(5.0, [dict get $means $branch] - $before)}]
    puts "clock balance: [dict map {name mean} $means { format %.1f $mean }]"
  }
}
puts "clock balance: $added delay buffers"
unset_case_analysis [get_ports test_mode]

# In the shift mode each mux passes clk_ch on its test input, which skips
# the divider flop and its inverter, so the divided branches were clocked
# 75 ps earlier than in the functional mode, and shift hold repair then put
# 1,200 buffers on paths that are critical for functional setup. The test
# input of each mux is delayed until it matches the divider path.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}
foreach mux {u_clocks.u_mux_d2.u_mux u_clocks.u_mux_d4.u_mux} {
  set divided [pin_arrival [get_pins $mux/A1]]
  set test [pin_arrival [get_pins $mux/B1]]
  set step 20.0
  set mux_inst [$block findInst $mux]
  lassign [$mux_inst getLocation] x y
  while {$divided - $test >= 0.75 * $step} {
    incr added
    set name clock_delay_test_$added
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $mux/B1] \
      -buffer_name $name -net_name $name -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    estimate_parasitics -placement
    set before $test
    set test [pin_arrival [get_pins $mux/B1]]
    set step [expr {max(5.0, $test - $before)}]
  }
  puts [format "clock balance: %s divider path %.1f ps, test input %.1f ps" $mux $divided $test]
}
detailed_placement

# ============================================================================
#  Free-root registers
# ============================================================================
# The port, reset and enable registers stay on the free clk_ch, but they
# exchange data with the gated leaves and with the top, whose tree aims at
# the leaves. They are therefore clocked at the leaves' mean, behind a chain
# of SLVT buffers like those of the tree, so that the chain follows the tree
# over the corners. Only the divider flops, the gates and the muxes, which
# make the branch clocks, stay ahead of the leaves.
set_case_analysis 0 [get_ports test_mode]
set branches [branch_latencies]
set leaf_times {}
foreach branch {gated_ch gated_d2 gated_d4} {
  foreach entry [dict get $branches $branch] { lappend leaf_times [lindex $entry 2] }
}
set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]

if {![dict exists $branches dividers] || [llength [dict get $branches dividers]] != 2} {
  error "cts: expected the two divider flops on a branch of their own"
}
set free_pins [lsort -unique [lmap entry [dict get $branches free_ch] { lindex $entry 0 }]]
puts "clock balance: [llength $free_pins] free-root registers, leaf mean [format %.1f $leaf_mean] ps"

proc free_mean {pins} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins { expr {[dict get [rising_latency [get_pins $pin] max] clk_ch] * 1e12} }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One buffer takes the free-root registers off their tree nets, and the
# chain grows ahead of it, each link driving only the next.
set free_buffer BUFx2_ASAP7_75t_SL
set free_net [odb::dbNet_create $block clock_free_root]
set xs {}
set ys {}
set left_nets {}
foreach pin $free_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] ok x y
  lappend xs $x
  lappend ys $y
  lappend left_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $free_net
}

# Tree buffers that drove only these registers now drive nothing.
set removed 0
set left_nets [lsort -unique $left_nets]
while {[llength $left_nets]} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  if {[llength [$net getBTerms]] || [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
  lappend left_nets $input
}
puts "clock balance: $removed tree buffers left without loads removed"
set free_x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set free_y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set root_net [[$block findBTerm clk_ch] getNet]
set root_inst [odb::dbInst_create $block [$db findMaster $free_buffer] clock_delay_free_root]
$root_inst setLocation $free_x $free_y
$root_inst setPlacementStatus PLACED
[$root_inst findITerm A] connect $root_net
[$root_inst findITerm Y] connect $free_net
estimate_parasitics -placement

set links 0
set mean [free_mean $free_pins]
set step 15.0
while {$leaf_mean - $mean >= 0.5 * $step} {
  if {$links >= 40} { error [format "cts: free-root registers at %.1f ps after %d links" $mean $links] }
  insert_buffer -load_pins [get_pins clock_delay_free_root/A] -buffer_cell $free_buffer -buffer_name clock_delay_free_link_$links \
    -location [list [expr {double($free_x) / $micron}] [expr {double($free_y) / $micron}]]
  incr links
  estimate_parasitics -placement
  set before $mean
  set mean [free_mean $free_pins]
  set step [expr {max(5.0, $mean - $before)}]
}
puts [format "clock balance: free-root registers at %.1f ps behind %d links, leaves at %.1f ps" $mean $links $leaf_mean]
unset_case_analysis [get_ports test_mode]
detailed_placement

# ============================================================================
#  Constraints on the built tree
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take up once the tree is marked as built. From here on the
# sign-off modes are repaired one at a time. With test_mode free, as in the
# flow constraints, each divided clock also reaches its registers through
# the test input of its mux, and its latency then leaves out the divider.
set ::clock_tree_built 1
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
#  Setup and hold repair at SS
# ============================================================================
# Hold gets 6 ps over the constraints' uncertainty, because the engine's hold
# in the flat top reads a few ps worse than alone. FF and the shift mode
# follow in sessions of their own.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 6
global_connect

# ============================================================================
#  Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/cts_1.odb
