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

# The engine's pin order file gives each row's orientation.
source [file join [file dirname [info script]] ../common/pin_order.tcl]
set engine_order [read_pin_order [file join [file dirname [info script]] ../../pins/det_engine.pins]]
set engine_orient [dict get $engine_order orient]
if {[dict get $engine_order spine] ne "south" || [dict get $engine_orient north] ne "R0" || [dict get $engine_orient south] ni {MX R180}} {
  error "engine pin order: spine [dict get $engine_order spine], rows $engine_orient do not face the spine"
}
foreach name $engines {
  set index [lsearch -exact $engines $name]
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation [dict get $engine_orient north]
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation [dict get $engine_orient south]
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
# Each pin goes where the pin order file puts it, which is the order handed
# to chip integration. The placer's note for every pin moved from the die
# edge to its centre half a pin deeper is not printed.
suppress_message PPL 70
set pin_order [read_pin_order [file join [file dirname [info script]] ../../pins/ceanothus_det.pins]]
set pin_width {M4 0.024 M5 0.024 M7 0.032}
set tech [ord::get_db_tech]
foreach row [dict get $pin_order pins] {
  lassign $row port edge layer offset
  if {[$block findBTerm $port] eq "NULL"} { error "pin order: $port is not a port" }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  if {[lsearch -exact -integer -sorted $tracks [expr {round($offset * $dbu)}]] < 0} {
    error "pin order: $port at $offset um is off the $layer tracks"
  }
  set width [dict get $pin_width $layer]
  switch $edge {
    west  { set location [list 0 $offset];            set size [list $top_pin_depth $width] }
    east  { set location [list $die_width $offset];   set size [list $top_pin_depth $width] }
    south { set location [list $offset 0];            set size [list $width $top_pin_depth] }
    north { set location [list $offset $die_height];  set size [list $width $top_pin_depth] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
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
