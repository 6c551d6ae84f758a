# ---------------------------------------------------------------------------
# views.tcl : engine abstract or one timing view per session
# ---------------------------------------------------------------------------

source $::env(ENGINE_SETTINGS)
set_thread_count $engine_threads
set view $::env(ENGINE_VIEW)
set stage $::env(ENGINE_VIEW_SOURCE)
set folder $::env(ENGINE_VIEWS)

# ============================================================================
#  Technology and cells
# ============================================================================
read_lef $engine_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $engine_thresholds {
  read_lef $engine_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

read_db $::env(ENGINE_BUILD)/$stage.odb
set block [ord::get_db_block]

# ============================================================================
#  Abstract
# ============================================================================
if {$view eq "lef"} {
  # Signal pins on the spine edge, supply pins on the M6 straps
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ne $engine_supply_layer} {
          error "views: supply pin [$bterm getName] on $layer, not $engine_supply_layer"
        }
        if {!$supply && [$box yMin] != [$die yMin]} {
          error "views: pin [$bterm getName] is not on the spine edge"
        }
      }
    }
    if {![llength [$bterm getBPins]]} { error "views: port [$bterm getName] has no pin" }
  }

  # The engine owns its routing layers over its whole area. Before routing
  # some of them hold no shape yet, so each gets an obstruction, and the
  # abstract blocks every layer up to the top of the engine's routing.
  set tech [ord::get_db_tech]
  set top_routing [[$tech findLayer $engine_max_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_routing} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $folder/det_engine.lef
  exit
}

# ============================================================================
#  Liberty of one corner
# ============================================================================
# Only this view's corner is loaded. With two corners in the session the
# model takes the slow corner's clock-to-output for the fast view too.
lassign [split $view _] mode corner
set corner_tag [string toupper $corner]
suppress_message STA 1212
foreach vt $engine_thresholds {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $engine_platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner_tag}_nldm_${date}.lib.gz
  }
  read_liberty $engine_platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner_tag}_nldm_220123.lib
}

# ============================================================================
#  Constraints and parasitics
# ============================================================================
# The mode file leaves the driving cell off clk_ch, whose delay the model
# would otherwise add to every arc. Clocks are propagated once a tree exists.
# Parasitics come first: a port load set before them stays in the estimated
# nets, and the model then counts the 10 fF of the constraints twice. A
# routed engine is read with the SPEF that its final stage extracted.
source $engine_platform_dir/setRC.tcl
if {[file exists $::env(ENGINE_BUILD)/$stage.spef]} {
  read_spef $::env(ENGINE_BUILD)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The shift mode keeps test_mode free here, because OpenSTA passes no clock
# edge through an ICG cell whose SE input is held at 1 and the model would
# then leave out every gated register.
set ::engine_views 1
set ::engine_test_mode_free 1
set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place_global place}}]
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_$mode.sdc

# write_timing_model makes a check or output arc only towards a port on
# which the capturing or launching clock is defined. clk_d2 and clk_d4 are
# defined on the test mux outputs inside the engine, so their ports would get
# no arc. Each is therefore also defined on clk_ch, whose edges align with
# its own, and stopped there so that only the mux outputs drive registers.
# The arcs then measure from the clk_ch pin, with the dividers' delay in them.
foreach {name divisor} {clk_d2 2 clk_d4 4} {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} continue
  set sources [get_property $clock sources]
  create_generated_clock -name $name -source [get_ports clk_ch] -master_clock clk_ch \
    -divide_by $divisor -add [concat $sources [get_ports clk_ch]]
  set_sense -type clock -stop_propagation -clocks $clock [get_ports clk_ch]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name det_engine_$view -cell_name det_engine $folder/det_engine_$view.lib

# ============================================================================
#  Early clock-to-output
# ============================================================================
# The model's clock-to-output table is the latest path with the late
# derate, and the top reads it for hold too. The top's constraints take the
# early arrival as a fixed share of the table. Each output's earliest
# arrival, with the early derate, must be at least that share of its latest.
set top_constraints [file join [file dirname $::env(ENGINE_SDC)] ceanothus_det_engines.sdc]
set stream [open $top_constraints]
set text [read $stream]
close $stream
if {![regexp -line {^set engine_view_early_derate ([0-9.]+)$} $text -> early_share]} {
  error "views: $top_constraints sets no engine_view_early_derate"
}
sta::worst_slack_cmd max
set lowest ""
set measured 0
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    set early [sta::vertex_worst_arrival_path_rf $vertex $transition min]
    set late [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    if {[$late arrival] <= 0} { error "views: [get_name $port] $transition has a late arrival of [$late arrival] s" }
    set share [expr {[$early arrival] / [$late arrival]}]
    incr measured
    if {$lowest eq "" || $share < [lindex $lowest 0]} {
      set lowest [list $share [get_name $port] $transition [$early arrival] [$late arrival]]
    }
  }
}
if {!$measured} { error "views: no output has a clocked arrival" }
lassign $lowest share port transition early late
puts [format "det_engine_%s.lib: early clock-to-output at least %.3f of late over %d arcs, lowest at %s %s (%.1f ps against %.1f ps)" \
  $view $share $measured $port $transition [expr {$early * 1e12}] [expr {$late * 1e12}]]
if {$share < $early_share} {
  error [format "views: %s %s arrives early at %.3f of its late arrival, under the top's engine_view_early_derate %s" \
    $port $transition $share $early_share]
}

# ============================================================================
#  Arc check
# ============================================================================
# Every port has arcs to clk_ch, except the clock itself and the test
# controls, which the modes hold constant.
set arcs [dict create]
set library [open $folder/det_engine_$view.lib]
while {[gets $library line] >= 0} {
  if {[regexp {^\s*pin\("([^"\[]+)} $line -> port]} continue
  if {[regexp {related_pin : "(\w+)"} $line -> related]} continue
  if {[regexp {timing_type : (\w+)} $line -> type] && $related eq "clk_ch"} {
    dict lappend arcs $port $type
  }
}
close $library

set missing {}
foreach port [get_ports -filter "direction == input || direction == output" *] {
  set name [get_name $port]
  regsub {\[.*} $name {} name
  if {$name in {clk_ch test_mode scan_en}} continue
  set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set needed [dict get {input {setup_rising hold_rising} output rising_edge} [get_property $port direction]]
  foreach type $needed {
    if {$type ni $types} { lappend missing "$name $type" }
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  error "views: det_engine_$view.lib lacks arcs to clk_ch:\n[join $missing \n]"
}
puts "det_engine_$view.lib: arcs to clk_ch on [dict size $arcs] ports"
