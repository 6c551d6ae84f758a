# ---------------------------------------------------------------------------
# floorplan.tcl : top outline, engines, banks, fences and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $top_build/1_synth.v
link_design ceanothus_det
read_sdc $top_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
#  Engines
# ============================================================================
# Engine e takes ingest lane e. Engines 2c and 2c+1 share column c, the even
# one north in R0 and the odd one south, mirrored so that both pin edges face
# the spine. Columns run west to east in lane order.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_engine"} { lappend engines [$inst getName] }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 8} { error "expected 8 det_engine instances, found [llength $engines]" }

set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# ============================================================================
#  Outline
# ============================================================================
# Four engines and three channels across, two engines and the spine high,
# with a strip at each edge for the port buffers. The spine takes whatever
# height gives the outline its aspect ratio, but never less than the macros
# and the two fences need.
set column_pitch [snap [expr {$engine_width + $top_engine_channel}] $top_grid_x]
set die_width  [expr {2 * $top_end_margin + 3 * $column_pitch + $engine_width}]
set spine_height [snap [expr {$die_width / $top_aspect_ratio - 2 * $top_edge_strip - 2 * $engine_height}] $top_row_height]
set spine_height [expr {max($spine_height, $top_spine_min)}]
set die_height [expr {2 * $top_edge_strip + 2 * $engine_height + $spine_height}]
set core_x1 [expr {$die_width - $top_core_margin}]
set core_y1 [expr {$die_height - $top_core_margin}]

initialize_floorplan -site $top_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_margin $top_core_margin $core_x1 $core_y1]
source $top_platform_dir/openRoad/make_tracks.tcl

set south_y $top_edge_strip
set spine_y0 [expr {$south_y + $engine_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set north_y $spine_y1
puts [format "Die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_y0 $spine_y1]

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$top_end_margin + $column * $column_pitch}]
}

foreach name $engines {
  set index [lsearch -exact $engines $name]
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
}

# ============================================================================
#  Banks
# ============================================================================
# A bank belongs to the engine that its read data reaches first, found by a
# breadth-first walk forward through the netlist. Wide nets (clocks, resets)
# are not followed.
proc engine_of {inst engines depth} {
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    set hits [dict create]
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
        foreach sink [$net getITerms] {
          if {[$sink getIoType] ne "INPUT"} continue
          set sink_name [[$sink getInst] getName]
          if {$sink_name in $engines} { dict incr hits $sink_name; continue }
          if {[dict exists $seen $sink_name]} continue
          dict set seen $sink_name 1
          lappend next [$sink getInst]
        }
      }
    }
    if {[dict size $hits]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
    }
    set frontier $next
  }
  error "no engine within $depth levels of [$inst getName]"
}

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  dict lappend banks [engine_of $inst $engines 8] [$inst getName]
}

# Each column holds the north engine's pair, then the south engine's. In a
# pair the first bank is mirrored (pins east) and the second upright (pins
# west), so both face the reader channel between them. The west column's
# group sits at its east side and the east column's at its west side, which
# leaves the spine's ends to ingest and the LLR collection.
set macro_master [[$block findInst [lindex [dict get $banks [lindex $engines 0]] 0]] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_width   [expr {2 * $macro_width + $top_macro_channel}]
set group_width  [expr {2 * $pair_width + $top_macro_gap}]
set macro_y      [snap [expr {($spine_y0 + $spine_y1 - $macro_height) / 2}] $top_row_height]

for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set slack [expr {$engine_width - $group_width}]
  set group_x [expr {$x + $slack / 2}]
  if {$column == 0} { set group_x [expr {$x + $slack}] }
  if {$column == 3} { set group_x $x }
  foreach engine [lrange $engines [expr {2 * $column}] [expr {2 * $column + 1}]] side {0 1} {
    set pair [lsort -dictionary [dict get $banks $engine]]
    if {[llength $pair] != 2} { error "$engine: expected two banks, found [llength $pair]" }
    set pair_x [expr {$group_x + $side * ($pair_width + $top_macro_gap)}]
    place_macro -macro_name [lindex $pair 0] -location [list $pair_x $macro_y] -orientation MY
    place_macro -macro_name [lindex $pair 1] \
      -location [list [expr {$pair_x + $macro_width + $top_macro_channel}] $macro_y] -orientation R0
  }
}

# ============================================================================
#  Rows and taps
# ============================================================================
# Rows stop a halo short of every engine and bank.
tapcell -distance 25 -tapcell_master $top_tap_cell -endcap_master $top_tap_cell \
  -halo_width_x $top_engine_halo -halo_width_y $top_engine_halo

# ============================================================================
#  Write bus fences
# ============================================================================
# Stage one takes the bus from the north pins and stage two drives the south
# pins. Each is held to rows along its side of the spine, inside the engine
# halo, so that the bus crosses each engine row on M7 exactly once.
set fence_height [expr {$top_fence_rows * $top_row_height}]
set stage_one [get_cells [get_fanout -from [get_ports write_bus_in*] -endpoints_only -only_cells -flat]]
set stage_two [get_cells [get_fanin -to [get_ports write_bus_out*] -startpoints_only -only_cells -flat]]
set fences [list \
  write_north $stage_one [expr {$spine_y1 - $top_engine_halo - $fence_height}] \
  write_south $stage_two [expr {$spine_y0 + $top_engine_halo}]]

foreach {name cells y} $fences {
  if {[llength $cells] != 256} { error "$name: expected 256 registers, found [llength $cells]" }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($top_core_margin * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round(($y + $fence_height) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts [format "Fence %s: %d registers in %.3f to %.3f um" $name [llength $cells] $y [expr {$y + $fence_height}]]
}

# ============================================================================
#  Pins
# ============================================================================
# Pins are placed in the listed order at a fixed pitch, centred on a point of
# their edge, each on a track of its layer. The placer's note for every pin
# moved from the die edge to its centre half a pin deeper is not printed.
suppress_message PPL 70
proc place_edge {side center pitch layer ports} {
  upvar #0 die_width die_width die_height die_height top_pin_depth depth
  set offsets {M4 0.012 M5 0.012 M7 0.016}
  set tracks  {M4 0.048 M5 0.048 M7 0.064}
  set width   {M4 0.024 M5 0.024 M7 0.032}
  set count [llength $ports]
  set start [expr {$center - $pitch * ($count - 1) / 2.0}]
  set track [dict get $tracks $layer]
  foreach port $ports {
    set position [expr {[dict get $offsets $layer] + round(($start - [dict get $offsets $layer]) / $track) * $track}]
    switch $side {
      west  { set location [list 0 $position];            set size [list $depth [dict get $width $layer]] }
      east  { set location [list $die_width $position];   set size [list $depth [dict get $width $layer]] }
      south { set location [list $position 0];            set size [list [dict get $width $layer] $depth] }
      north { set location [list $position $die_height];  set size [list [dict get $width $layer] $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc bits {name first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
  return $names
}

set spine_center [expr {($spine_y0 + $spine_y1) / 2}]
set middle_channel [expr {$die_width / 2}]

# West edge, ingest listed north to south beside the spine's west end
place_edge west $spine_center 0.192 $top_pin_layer_h [concat \
  ingest_valid ingest_ready [bits ingest_data 319 0] ingest_start ingest_end phase_west]

# East edge, LLRs listed north to south beside the spine's east end
place_edge east $spine_center 0.192 $top_pin_layer_h [concat \
  llr_valid llr_ready [bits llr_data 383 0] llr_start llr_end phase_east]

# Write bus on the north and south edges, bit i at the same place on both so
# that each bit runs straight down on M7
set bus_pitch [expr {($die_width - 2 * $top_end_margin) / 256.0}]
place_edge north $middle_channel $bus_pitch $top_bus_layer [bits write_bus_in 0 255]
place_edge south $middle_channel $bus_pitch $top_bus_layer [bits write_bus_out 0 255]

# APB and the two northern clocks above the middle channel
place_edge north $middle_channel 0.096 $top_pin_layer_v [concat \
  [bits paddr 11 0] [bits pwdata 31 16] psel penable presetn pclk clk_wr pwrite \
  [bits pwdata 15 0] [bits prdata 31 0] pready pslverr]

# clk_ch under the middle channel with the reset and test controls, the
# top's chains beside them, and each engine's chains under its column
place_edge south $middle_channel 0.096 $top_pin_layer_v [concat \
  [bits scan_in 36 32] scan_en rst_n clk_ch test_mode [bits scan_out 32 36]]
for {set column 0} {$column < 4} {incr column} {
  set center [expr {[lindex $column_x $column] + $engine_width / 2}]
  set first [expr {8 * $column}]
  set last  [expr {8 * $column + 7}]
  place_edge south $center 0.192 $top_pin_layer_v [concat [bits scan_in $first $last] [bits scan_out $first $last]]
}

# Every port must have a pin by now
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# ============================================================================
#  Save
# ============================================================================
report_design_area
write_db $top_build/2_floorplan.odb
