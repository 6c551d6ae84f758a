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
# Every signal pin lies on the south edge, which faces the spine in R0 and,
# mirrored, in the south row. Samples enter at its west end and LLRs leave at
# its east end, as data crosses the top from west to east. The clock, reset
# and run pins sit beside clk_ch at the middle, where the clock tree starts.
set west_groups {
  sample_data*
  {sample_valid sample_start sample_end}
  cfg_*
  scan_in*
  {scan_en test_mode}
  {run divider_hold ch_reset}
}
set east_groups {
  running
  scan_out*
  status_*
  {llr_valid llr_start llr_end}
  llr_data*
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend signal_pins [$bterm getName]
}

set sides {}
foreach side {west east} {
  set ordered {}
  foreach group [set ${side}_groups] {
    foreach pattern $group {
      set matched [lsort -dictionary [lsearch -all -inline -glob $signal_pins $pattern]]
      if {![llength $matched]} { error "pin order: '$pattern' matches no port" }
      lappend ordered {*}$matched
    }
  }
  dict set sides $side $ordered
}
set placed [concat clk_ch [dict get $sides west] [dict get $sides east]]
foreach name $signal_pins {
  if {$name ni $placed} { error "pin order: port $name belongs to no group" }
}

# Pins sit on tracks of the pin layer. Each side spreads its pins evenly over
# its half of the edge, clear of the corners.
set pin_layer [$tech findLayer $engine_pin_layer]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pin_width [expr {double([$pin_layer getWidth]) / $micron}]
set pin_length [expr {max(4.0 * [$pin_layer getPitch] / $micron, [$pin_layer getArea] / $pin_width)}]
set centre [expr {$die_side / 2}]
set corner [expr {round($engine_pin_corner * $micron)}]
set clock_track [lindex [lsort -integer -index 1 [lmap x $tracks { list $x [expr {abs($x - $centre)}] }]] 0 0]
set clock_index [lsearch -exact -integer $tracks $clock_track]
set first_index [lsearch -bisect -integer $tracks [expr {$margin + $corner}]]
set last_index [lsearch -bisect -integer $tracks [expr {$margin + $core_side - $corner}]]

set west [dict get $sides west]
set east [dict get $sides east]
set west_step [expr {double($clock_index - $first_index) / [llength $west]}]
set east_step [expr {double($last_index - $clock_index) / [llength $east]}]
if {$west_step < 1 || $east_step < 1} { error "pin order: the edge has too few tracks" }

set positions [dict create clk_ch $clock_track]
set count [llength $west]
for {set i 0} {$i < $count} {incr i} {
  set track [expr {$clock_index - int(ceil(($count - $i) * $west_step))}]
  dict set positions [lindex $west $i] [lindex $tracks $track]
}
set count [llength $east]
for {set i 0} {$i < $count} {incr i} {
  set track [expr {$clock_index + int(ceil(($i + 1) * $east_step))}]
  dict set positions [lindex $east $i] [lindex $tracks $track]
}

dict for {name x} $positions {
  place_pin -pin_name $name -layer $engine_pin_layer \
    -location [list [expr {double($x) / $micron}] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
}

# ============================================================================
#  Taps
# ============================================================================
tapcell -distance $engine_tap_distance -tapcell_master $engine_tap_cell -endcap_master $engine_tap_cell

write_db $build/floorplan.odb
