# ---------------------------------------------------------------------------
# eco.tcl : top repair on the routed database, one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

set mode $::env(TOP_MODE)
set corner [lindex $top_corners 0]
set from $::env(TOP_ECO_FROM)
set to $::env(TOP_ECO_TO)

read_db $top_build/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/ceanothus_det_$mode.sdc
top_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]

# ============================================================================
#  Parasitics
# ============================================================================
# Every session reads the SPEF of the routed layout, written by a session
# of its own, because a database that has been extracted came back from
# detailed_route with some hundred thousand violations. A net that an
# earlier session changed keeps its old parasitics, or has none, until the
# last session routes it.
read_spef $top_build/$::env(TOP_ECO_SPEF).spef
report_worst_slack -max
report_worst_slack -min

# ============================================================================
#  Repair
# ============================================================================
# Hold aims a few ps high, because a rerouted net reads a few ps worse once
# extracted than the SPEF of the routed layout that the repair works from.
set hold_margin 8
set slew_margin 10

set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment

set before [cell_snapshot $block]

# ============================================================================
#  Slew on the routed wires
# ============================================================================
# Read from the SPEF before anything changes. repair_design times the nets
# that it works on by estimate, and left a 43-pin scan enable net at 0.407 ns
# against 0.32 ns through two rounds (run 12), so multi-pin nets over the
# limit are listed here and their buffer made stronger below. The tree
# builder put a few distant registers under one leaf buffer, whose routed
# wire gave them a clock slew of 114.5 ps at TT against 60 ps (run 12);
# register clock pins over that limit at SS, which reads higher than TT,
# are listed too and get a buffer of their own below.
set weak_drivers {}
set far_clock_pins [dict create]
if {$corner eq "slow"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {![regexp {/} $name] || ![llength [set pin [get_pins -quiet $name]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^BUFx(2|3|4|4f)_ASAP7} [[$inst getMaster] getName]] && [lsearch -exact $weak_drivers $inst] < 0} {
      lappend weak_drivers $inst
    }
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $top_clock_slew_limit} {
      dict lappend far_clock_pins [[$iterm getNet] getName] [list $iterm $pin]
    }
  }
  puts "eco: [llength $weak_drivers] weak drivers of multi-pin nets over the slew limit,\
    [tcl::mathop::+ 0 {*}[lmap {name sinks} $far_clock_pins { llength $sinks }]] register clock pins over $top_clock_slew_limit ps"
}

global_route -start_incremental
if {$corner eq "slow"} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
# A round may add hold buffers up to 4% of the cells. In the clean rebuild
# the first fast round found 726 endpoints at -22.2 ps, against 424 in run
# 10, and stopped at the 2% it had then (753 buffers, RSZ-0060).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4

# Long nets still over the slew limit get a buffer half way along, pushed
# sideways out of any macro into the channel beside it, because their wires
# cross the engines, where no buffer can stand. Port nets are among them,
# which repair_design leaves alone. A later session of the round finds the
# net's old parasitics in the SPEF, so it skips a net that already has one.
if {$corner eq "slow"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]

  set macros [macro_boxes $block]
  set min_length 50000
  set prefix eco_slew_$::env(TOP_ECO_SPEF)
  set nets [dict create]
  foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {![regexp {/} $name] || ![llength [set pin [get_pins -quiet $name]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
    if {[lsearch -glob [lmap term [$net getITerms] {[$term getInst] getName}] ${prefix}_*] >= 0} continue
    set ends {}
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach term [$net getITerms] { lappend ends [[$term getInst] getLocation] }
    lassign $ends first second
    if {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) < $min_length} continue
    dict set nets [$net getName] [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
  }

  set count 0
  dict for {name point} $nets {
    lassign [clear_of_macros {*}$point $macros] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  puts "eco: $count long nets buffered half way"

  # A weak buffer on a multi-pin net over the limit becomes a BUFx6f.
  set count 0
  foreach inst $weak_drivers {
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7} [[$inst getMaster] getName]]} continue
    replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_R
    incr count
  }
  puts "eco: $count drivers of multi-pin nets made stronger"

  # Register clock pins over the limit, grouped by net and by place within
  # 30 um, each group behind a buffer half way from the leaf buffer.
  set count 0
  dict for {name sinks} $far_clock_pins {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set groups {}
    foreach sink $sinks {
      lassign $sink iterm
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) < 30000} {
          lset groups $i [list $first_x $first_y [concat $members [list $sink]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $sink]] }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set xs [lmap sink $members { lindex [[lindex $sink 0] getAvgXY] 1 }]
      set ys [lmap sink $members { lindex [[lindex $sink 0] getAvgXY] 2 }]
      set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
      set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
      lassign [clear_of_macros $x $y $macros] x y
      set pins [lmap sink $members { lindex $sink 1 }]
      insert_buffer -buffer_cell $top_tree_buffer -net $name -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_$::env(TOP_ECO_SPEF)_$count -net_name eco_clock_$::env(TOP_ECO_SPEF)_net_$count
      incr count
    }
  }
  puts "eco: $count clock buffers for register clock pins over the limit"
}

# Only the new and resized cells move, and their nets are routed again.
puts "eco: [legalize_and_unroute $block $before] nets routed again"

# ============================================================================
#  Detailed route
# ============================================================================
# A session that does not route leaves its changed nets to the last one.
if {!$::env(TOP_ECO_ROUTE)} {
  write_db $top_build/$to.odb
  exit
}
source [file join [file dirname [info script]] .. common detailed_route.tcl]
route_with_retry $block $top_build/logs/${to}_detailed_route.txt $top_build/reports/${to}_drc.rpt
write_db $top_build/$to.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/$to.spef
