# ---------------------------------------------------------------------------
# layout.tcl : netlists of one level, and the top's abstract
# ---------------------------------------------------------------------------

source $::env(TOP_SETTINGS)
set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

# ============================================================================
#  Technology, cells and macros
# ============================================================================
read_lef $top_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $top_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ceanothus_det"} {
  read_lef $top_platform_dir/lef/fakeregfile_128x64.lef
  read_lef $::env(HANDOFF_ENGINE_LEF)
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "layout: the database holds [$block getName], not $level" }

# ============================================================================
#  Netlists
# ============================================================================
# A physical cell is one whose master has no signal pin: fill, tap and
# decap cells. The logical netlist leaves them out, the physical one keeps
# them with the supply connections.
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
  if {![llength $signals]} { dict incr physical [$master getName] }
}
if {![dict size $physical]} { error "layout: $level holds no fill or tap cell" }
set stream [open $folder/${level}_physical_cells.txt w]
dict for {master count} [lsort -stride 2 $physical] {
  puts $stream [format "%-26s %8d" $master $count]
}
close $stream

write_verilog -remove_cells [dict keys $physical] $folder/$level.v
write_verilog -include_pwr_gnd $folder/${level}_physical.v
puts "$level: [llength [$block getInsts]] instances, [tcl::mathop::+ {*}[dict values $physical]] of them physical ([join [dict keys $physical] {, }])"

if {$level ne "ceanothus_det"} { exit }

# ============================================================================
#  Abstract
# ============================================================================
# The top owns M1 to M7 over its whole area, so each gets an obstruction,
# and the layers above hold its supply grid and bumps.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level < 1 || $routing_level > $top_routing} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $folder/ceanothus_det.lef
