# ---------------------------------------------------------------------------
# repair.tcl : ECO repair on the routed top, one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] crossing.tcl]

set mode $::env(TOP_MODE)
set corner [lindex $top_corners 0]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

read_db $top_build/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
# The flow constraints leave test_mode free, so that repair_design sees the
# slew on its new tree, which both modes hold constant.
read_sdc [expr {$mode eq "flow" ? $top_sdc : "constraints/ceanothus_det_$mode.sdc"}]
top_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]
read_spef $top_build/$::env(ECO_SPEF).spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
#  Repair
# ============================================================================
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment
global_route -start_incremental

# Hold aims a few ps high, as in the release flow, because a rerouted net
# reads a few ps worse once extracted. Setup is not repaired: the ECO's paths
# have more than 500 ps to spare at SS, and setup repair would size cells of
# release 1.1. Every net carries extracted parasitics, and slew is repaired
# without margin, so that repair_design takes up only nets over a limit.
if {$corner eq "slow"} {
  repair_design -slew_margin 0 -cap_margin 0
}

# repair_design judges slew on its own estimates, not on the SPEF. A net of
# release 1.1 can come out slower after the ECO: wire8695/A reached 320.2 ps
# at SS against 320 ps (run 20), on a net that the patch did not route
# again, so the cause lies upstream of it. A two-pin net over 316 ps in the SPEF, just above the
# worst of release 1.1 (315.6 ps at SS, run 19), whose ends lie at least
# 50 um apart, gets a buffer half way, moved sideways out of any engine
# into the channel. Only the first session does this, since the later ones
# read the same SPEF.
if {$mode eq "flow"} {
  set_max_transition 316 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set count 0
  foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {![regexp {/} $name] || ![llength [set pin [get_pins -quiet $name]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
    set ends {}
    foreach term [$net getITerms] { lappend ends [[$term getInst] getLocation] }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign $ends first second
    if {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) < 50000} continue
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    foreach macro $macros {
      if {$x > [$macro xMin] - 2000 && $x < [$macro xMax] + 2000 && $y > [$macro yMin] && $y < [$macro yMax]} {
        set x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - 2000 : [$macro xMax] + 2000}]
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco12_${to}_slew_$count -net_name eco12_${to}_slew_net_$count
    incr count
  }
  puts "eco: $count nets over 316 ps of slew buffered half way"
}
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_worst_slack -max
report_worst_slack -min

# New cells take the session's prefix, so that every cell of the ECO is
# named eco12_ in the final database and no two sessions give one name.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} continue
  incr count
  if {[string match eco12_* $name]} continue
  if {![$inst rename eco12_${to}_$name]} { error "cannot rename $name to eco12_${to}_$name" }
}
puts "eco: $count cells added by repair, $mode at $corner"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# A cell of release 1.1 that repair moved stops the stage. One that it
# sized, and that legalizing may then have moved, is listed, since the
# frozen-layout check must name it.
set moved {}
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco12_* $name] || ![dict exists $before $name]} continue
  if {[string match {u_clock_reset.engine_*\\\[[1-7]\\\]*} $name]} continue
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend sized "$name $master [[$inst getMaster] getName]"
  } elseif {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} { error "repair moved [llength $moved] cells of release 1.1: [lrange $moved 0 9]" }
set stream [open $top_build/reports/${to}_sized.txt w]
foreach line $sized { puts $stream $line }
close $stream
puts "eco: [llength $sized] cells of release 1.1 sized: [join $sized {, }]"

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend new_cells $inst
  }
}
foreach net [crossing_nets $new_cells $changed] { dict set changed [$net getName] $net }
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets routed again, with those that cross a new or moved cell"
global_route -end_incremental
write_db $top_build/$to.odb
