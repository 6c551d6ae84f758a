# ---------------------------------------------------------------------------
# eco.tcl : engine repair on the routed database, one mode and corner
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
set build $::env(ENGINE_BUILD)
set reports $::env(ENGINE_REPORTS)
set mode $::env(ENGINE_MODE)
set check $::env(ENGINE_CHECK)

# A session reads the SPEF of the last routed database. Nets that an
# earlier session changed have lost their wires, so they read their old
# parasitics, or none, until a session routes them.
read_db $build/$::env(ENGINE_ECO_FROM).odb
set block [ord::get_db_block]
read_spef $build/$::env(ENGINE_ECO_SPEF).spef
set ::clock_tree_built 1
set ::engine_test_mode_free 1
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_$mode.sdc
source $engine_platform_dir/setRC.tcl
set_routing_layers -signal $engine_min_layer-$engine_max_layer -clock $engine_min_clock_layer-$engine_max_layer
set_global_routing_layer_adjustment $engine_min_layer-$engine_max_layer 0.25
set_dont_use $engine_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set_propagated_clock [all_clocks]

# ============================================================================
#  Repair
# ============================================================================
# Each cell's master and place before the repair, so that the nets of every
# new, resized or moved cell lose their wires and are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# Setup repair only resizes and swaps thresholds here: rebuffering and buffer
# removal stop with RSZ-0074, because they rebuild each net from global
# routes that a routed database read afresh does not hold. It aims 10 ps
# high, because a resized cell's nets are routed again and read 2 to 6 ps
# slower once extracted.
if {$check eq "setup"} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
} else {
  repair_timing -hold -hold_margin 6
}
global_connect
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# ============================================================================
#  Detailed routing
# ============================================================================
# A session that does not route leaves its changed nets to the next one
# that does.
if {!$::env(ENGINE_ECO_ROUTE)} {
  write_db $build/$::env(ENGINE_ECO_TO).odb
  exit
}
source [file join [file dirname [info script]] .. common detailed_route.tcl]
route_with_retry $block $build/logs/$::env(ENGINE_ECO_TO)_detailed_route.txt $reports/$::env(ENGINE_ECO_TO)_drc.rpt
check_antennas -report_file $reports/$::env(ENGINE_ECO_TO)_antennas.txt
write_db $build/$::env(ENGINE_ECO_TO).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $engine_platform_dir/rcx_patterns.rules
write_spef $build/$::env(ENGINE_ECO_TO).spef
