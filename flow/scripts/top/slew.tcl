# ---------------------------------------------------------------------------
# slew.tcl : top slew repair on the last route's parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

read_db $top_build/6_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/ceanothus_det_func.sdc
top_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]
read_spef $top_build/6_eco.spef
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment

# ============================================================================
#  Pins over the slew limit
# ============================================================================
# The violators are read from the SPEF before any change, since a repair
# times the nets that it touches by estimate. A two-pin net gets a buffer
# half way along, pushed out of any engine into the channel beside it, and
# a weak driver of a longer net a stronger cell.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]

set nets [dict create]
foreach line [split $violators \n] {
  set name [lindex $line 0]
  if {![regexp {/} $name] || ![llength [set pin [get_pins -quiet $name]]]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] $net }
}
puts "slew: [dict size $nets] nets over the slew limit at SS"

set macros [macro_boxes $block]

set before [cell_snapshot $block]

global_route -start_incremental
set count 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "slew: $name has no driving cell" }
  set ends {}
  foreach term [$net getITerms] { lappend ends [[$term getInst] getLocation] }
  if {[llength $ends] == 2 && ![llength [$net getBTerms]]} {
    lassign $ends first second
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    lassign [clear_of_macros $x $y $macros] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_half_$count -net_name slew_half_net_$count
    puts "slew: $name buffered half way"
  } else {
    set inst [$driver getInst]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7} [[$inst getMaster] getName]]} {
      error "slew: $name is over the limit, with [llength $ends] pins and driver [$inst getName] of [[$inst getMaster] getName]"
    }
    replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_R
    puts "slew: driver [$inst getName] of $name made stronger"
  }
  incr count
}

# Only the new and resized cells move, and their nets are routed again.
puts "slew: [legalize_and_unroute $block $before] nets routed again"

# ============================================================================
#  Detailed route and extraction
# ============================================================================
source [file join [file dirname [info script]] .. common detailed_route.tcl]
if {$count} {
  route_with_retry $block $top_build/logs/6_slew_detailed_route.txt $top_build/reports/6_slew_drc.rpt
}
write_db $top_build/6_slew.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/6_slew.spef
read_spef $top_build/6_slew.spef
report_check_types -max_slew -violators
