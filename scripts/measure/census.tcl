# ---------------------------------------------------------------------------
# census.tcl : cells, hold buffers, outline and macros of a database
# ---------------------------------------------------------------------------

set database $::env(MEASURE_DB)
set facts_file $::env(MEASURE_FACTS)
if {![file exists $database]} { error "database $database does not exist" }

# A DEF, such as a test case, is read over the kit's LEFs and any listed in
# MEASURE_LEFS.
if {[file extension $database] eq ".def"} {
  set lef_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach lef [expr {[info exists ::env(MEASURE_LEFS)] ? $::env(MEASURE_LEFS) : ""}] { read_lef $lef }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no block" }
set micron [$block getDbUnitsPerMicron]

file mkdir [file dirname $facts_file]
set facts [open $facts_file.partial w]
puts $facts [join [list database $database [clock format [file mtime $database] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]] \t]
puts $facts [join [list block [$block getName]] \t]

proc microns {value} { format %.3f [expr {double($value) / $::micron}] }

# ============================================================================
#  Cells
# ============================================================================
# Taps, fill and decap cells are physical only and macros count apart, so
# neither enters the cell count or the cell area. The resizer names each
# hold buffer that it inserts hold<N>, and the repair stages of the release
# 1.2 ECO put eco12_<stage>_ in front of the names of the cells they add
# (eco12_7_repair_4_hold17).
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $facts [join [list macro [$inst getName] $name [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[regexp {^(eco12_[0-9a-z_]+_)?hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $facts [join [list cells $cells] \t]
puts $facts [join [list slvt_cells $slvt_cells] \t]
puts $facts [join [list cell_area_um2 [format %.3f $cell_area]] \t]
puts $facts [join [list hold_buffers $hold_cells] \t]
puts $facts [join [list hold_area_um2 [format %.3f $hold_area]] \t]

# ============================================================================
#  Outline
# ============================================================================
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $facts [join [list $label [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}

# The engine's floorplan stage keeps the synthesized cell area, from which
# the starting utilization follows.
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property ne "NULL"} {
  puts $facts [join [list synth_cell_area_um2 [format %.3f [$property getValue]]] \t]
}

puts $facts end
close $facts
file rename -force $facts_file.partial $facts_file
