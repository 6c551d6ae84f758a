# ---------------------------------------------------------------------------
# skew.tcl : engine clock delay at registers still short of setup
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
set build $::env(ENGINE_BUILD)
set reports $::env(ENGINE_REPORTS)

read_db $build/eco.odb
set block [ord::get_db_block]
read_spef $build/eco.spef
set ::clock_tree_built 1
set ::engine_test_mode_free 1
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_func.sdc
source $engine_platform_dir/setRC.tcl
set_routing_layers -signal $engine_min_layer-$engine_max_layer -clock $engine_min_clock_layer-$engine_max_layer
set_global_routing_layer_adjustment $engine_min_layer-$engine_max_layer 0.25
set_propagated_clock [all_clocks]

# ============================================================================
#  Registers short of setup
# ============================================================================
# Where sizing on the extracted layout can no longer close a path, the
# capturing register takes one delay buffer on its clock pin. A register
# qualifies only if its own hold and the setup of the paths that it launches
# leave room for several times the buffer's delay, since the buffer moves
# both. The limits are read at SS, where hold has about twice its FF slack.
set delay_cell BUFx2_ASAP7_75t_SL
set hold_room 30
set setup_room 60

# Path ends are read out before any other query, which would free them.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  lappend endpoints [get_property $path_end endpoint]
}
set registers [dict create]
foreach pin $endpoints {
  set cell [get_cells -of_objects $pin]
  dict set registers [get_full_name $cell] $cell
}
puts "skew: [llength $endpoints] endpoints short of setup at SS, on [dict size $registers] registers"

set delayed {}
dict for {name cell} $registers {
  set clock_pin {}
  set hold_slack INF
  set launch_slack INF
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    } elseif {$direction eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && ($hold_slack eq "INF" || $slack < $hold_slack)} { set hold_slack $slack }
    } elseif {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($launch_slack eq "INF" || $slack < $launch_slack)} { set launch_slack $slack }
    }
  }
  if {$clock_pin eq ""} { error "skew: $name has no CLK pin" }
  if {$hold_slack eq "INF" || $launch_slack eq "INF" || $hold_slack < $hold_room || $launch_slack < $setup_room} {
    error "skew: $name is short of setup, but its hold slack of $hold_slack ps or launch slack of $launch_slack ps leaves no room for a clock delay"
  }
  lappend delayed [list $name $cell $clock_pin [format %.1f $hold_slack] [format %.1f $launch_slack]]
}

# ============================================================================
#  Delay buffers
# ============================================================================
# Every other cell is locked, so that legalization moves only the new ones.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set changed [dict create]
set count 0
foreach entry $delayed {
  lassign $entry name cell clock_pin hold_ps launch_ps
  set inst [sta::sta_to_db_inst $cell]
  dict set changed [[[$inst findITerm CLK] getNet] getName] 1
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
    -buffer_name clock_skew_$count -net_name clock_skew_net_$count \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict set changed clock_skew_net_$count 1
  puts [format "skew: %s delayed by one %s (hold %s ps, launch %s ps before)" $name $delay_cell $hold_ps $launch_ps]
  incr count
}

global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ============================================================================
#  Routing and extraction
# ============================================================================
source [file join [file dirname [info script]] .. common detailed_route.tcl]
if {$count} {
  route_with_retry $block $build/logs/skew_detailed_route.txt $reports/skew_drc.rpt
  check_antennas -report_file $reports/skew_antennas.txt
}
write_db $build/skew.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $engine_platform_dir/rcx_patterns.rules
write_spef $build/skew.spef
read_spef $build/skew.spef
report_worst_slack -max
