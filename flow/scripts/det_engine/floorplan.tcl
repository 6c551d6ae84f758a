# ---------------------------------------------------------------------------
# floorplan.tcl : engine outline, pins on the spine edge, taps
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set build $::env(ENGINE_BUILD)

read_db $build/synth.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
#  Outline
# ============================================================================
# The core is square at the starting utilization of the synthesized cells,
# rounded to a whole number of rows, which is also a whole number of sites.
# Its margin to the outline keeps the edge rows clear of pin access and of
# the top's wiring in the channels.
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $engine_site]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set core_side [expr {round(sqrt($synth_area / $engine_utilization) * $micron / $row_height) * $row_height}]
set margin [expr {round($engine_core_margin * $micron)}]
set die_side [expr {$core_side + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_side) / $micron}] [expr {double($die_side) / $micron}]] \
  -core_area [list [expr {double($margin) / $micron}] [expr {double($margin) / $micron}] \
                   [expr {double($margin + $core_side) / $micron}] [expr {double($margin + $core_side) / $micron}]] \
  -site $engine_site
source $engine_platform_dir/openRoad/make_tracks.tcl

# The check reads the starting utilization back from the database.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $synth_area
puts [format "synthesized area %.1f um2, core %.3f um square, start utilization %.1f%%" \
  $synth_area [expr {double($core_side) / $micron}] \
  [expr {100.0 * $synth_area * $micron * $micron / (double($core_side) * $core_side)}]]

# ============================================================================
#  Tie cells
# ============================================================================
# One tie cell for each load, beside it
set tie_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name]} { lappend tie_masters $name }
}
foreach tie_master [lsort -unique $tie_masters] {
  set library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
  set output [expr {[string match TIEHI* $tie_master] ? "H" : "L"}]
  repair_tie_fanout -separation 0 $library/$tie_master/$output
}

# ============================================================================
#  Pins
# ============================================================================
# The pin order file is what the top and chip integration are given, so
# every signal port must have its row and every row its port.
source [file join [file dirname [info script]] ../common/pin_order.tcl]
set pin_order [read_pin_order [file join [file dirname [info script]] ../../pins/det_engine.pins]]
set spine [dict get $pin_order spine]
if {$spine ne "south"} { error "pin order: spine edge $spine, the engine supports only south" }

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend signal_pins [$bterm getName]
}
set listed [lmap row [dict get $pin_order pins] { lindex $row 0 }]
foreach name $signal_pins {
  if {$name ni $listed} { error "pin order: port $name has no row" }
}

set pin_layer [$tech findLayer $engine_pin_layer]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pin_width [expr {double([$pin_layer getWidth]) / $micron}]
set pin_length [expr {max(4.0 * [$pin_layer getPitch] / $micron, [$pin_layer getArea] / $pin_width)}]
foreach row [dict get $pin_order pins] {
  lassign $row name edge layer offset
  set x [expr {round($offset * $micron)}]
  if {$name ni $signal_pins} { error "pin order: $name is not a signal port" }
  if {$edge ne $spine || $layer ne $engine_pin_layer} { error "pin order: $name on $edge $layer, not $spine $engine_pin_layer" }
  if {[lsearch -exact -integer -sorted $tracks $x] < 0} { error "pin order: $name at $offset um is off the $layer tracks" }
  if {$x < $margin || $x > $margin + $core_side} { error "pin order: $name at $offset um lies beyond the core" }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $micron}] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
  if {$name eq "clk_ch"} { set clock_x $x }
}
# The top's clock trunk reaches every engine at the middle of its pin edge.
set middle [expr {$margin + $core_side / 2.0}]
if {abs($clock_x - $middle) > [$pin_layer getPitch]} {
  error [format "pin order: clk_ch at %.3f um, the edge's middle at %.3f um" \
    [expr {double($clock_x) / $micron}] [expr {double($middle) / $micron}]]
}

# ============================================================================
#  Taps
# ============================================================================
tapcell -distance $engine_tap_distance -tapcell_master $engine_tap_cell -endcap_master $engine_tap_cell

write_db $build/floorplan.odb
