# ---------------------------------------------------------------------------
# synth_db.tcl : engine netlist to database, cell count
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set build $::env(ENGINE_BUILD)

read_verilog $::env(ENGINE_NETLIST)
link_design det_engine

# ============================================================================
#  Cell count
# ============================================================================
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set logic_cells 0
set slvt_cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![regexp {^(BUF|TIE|HB)} $name]} { incr logic_cells }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[string match DFF* $name]} { incr flops }
}

set report [open $::env(ENGINE_REPORTS)/synth_cells.txt w]
puts $report [format "%-24s %10d" cells $cells]
puts $report [format "%-24s %10d" logic_cells $logic_cells]
puts $report [format "%-24s %10d" flops $flops]
puts $report [format "%-24s %10.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "%-24s %10.1f" cell_area_um2 $area]
close $report
puts [exec cat $::env(ENGINE_REPORTS)/synth_cells.txt]

write_db $build/synth.odb
