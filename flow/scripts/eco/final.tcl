# ---------------------------------------------------------------------------
# final.tcl : ECO fill, final database, DEF, netlist and SPEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top setup.tcl]

read_db $top_build/$::env(ECO_FROM).odb
set block [ord::get_db_block]

# ============================================================================
#  Fill
# ============================================================================
# Sites that the ECO's cells cover, by row and site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco12_* $name] && ![string match {u_clock_reset.engine_*\\\[[1-7]\\\]*} $name]} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set covered "[$box yMin] [expr {$x / $site_width}]" 1
  }
}

# Release 1.1's fillers where no new cell stands, then new ones in the gaps
set restored 0
set dropped 0
set stream [open $top_build/7_fillers.txt]
while {[gets $stream line] >= 0} {
  lassign $line name master_name orient x y
  set master [[ord::get_db] findMaster $master_name]
  set free 1
  for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_width} {
    if {[dict exists $covered "$y [expr {$site_x / $site_width}]"]} { set free 0; break }
  }
  if {!$free} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
puts "eco: $restored fillers of release 1.1 in place, $dropped under new cells"
filler_placement -prefix eco12_fill_ $top_fill_cells
global_connect
check_placement -verbose

# ============================================================================
#  Views
# ============================================================================
write_db $top_build/6_final.odb
write_def $top_build/6_final.def
write_verilog -remove_cells $top_fill_cells $top_build/6_final.v

# ============================================================================
#  Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/6_final.spef
