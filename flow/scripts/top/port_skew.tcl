# ---------------------------------------------------------------------------
# port_skew.tcl : clock arrival of the top's clk_ch port registers
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

read_db $top_build/6_slew.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/ceanothus_det_func.sdc
top_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]
read_spef $top_build/6_slew.spef
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment

# ============================================================================
#  Registers
# ============================================================================
# The clk_ch registers on port paths must lie within 5% of the period of
# their mean arrival at every corner. The last register of chain 32 drives
# scan_out[32] and engine 7's ch_reset. It sits by engine 7's pin, 73 um
# from the leaf buffer of the clk_ch register tree, and the eco stage's
# clock buffer for its pin's slew brought it 56.8 ps past the mean at SS,
# against at most 55.55 ps (sign-off of run 24 before this stage). Each
# register listed here is moved beside the leaf buffer that drives its
# clock buffer, hung on that buffer's net, and the clock buffer removed.
# Its data nets have hundreds of ps of setup and hold slack.
set registers [list {u_clock_reset.engine_ch_reset\[7\]$_DFF_P_}]

# Late arrival at the register's clock pin in ps, as the session times it.
proc clock_arrival {inst} {
  return [format %.1f [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]]
}

set before [cell_snapshot $block]
global_route -start_incremental
set moved 0
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "port: no register $name" }
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  if {![string match eco_clock_* [$buffer getName]] || [llength [$clock_net getITerms]] != 2} {
    error "port: $name is not the only load of an eco clock buffer"
  }
  set leaf_net [[$buffer findITerm A] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  puts "port: $name clock at [clock_arrival $inst] ps through [$buffer getName], leaf [$leaf getName]"
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $clock_net
  lassign [$leaf getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port: $moved registers moved, [legalize_and_unroute $block $before] nets routed again"

# ============================================================================
#  Detailed route and extraction
# ============================================================================
source [file join [file dirname [info script]] .. common detailed_route.tcl]
route_with_retry $block $top_build/logs/6_port_detailed_route.txt $top_build/reports/6_port_drc.rpt
write_db $top_build/6_port.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/6_port.spef
read_spef $top_build/6_port.spef
foreach name $registers {
  puts "port: $name clock at [clock_arrival [$block findInst $name]] ps after the move"
}
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
