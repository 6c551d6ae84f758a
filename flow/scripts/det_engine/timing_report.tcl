# ---------------------------------------------------------------------------
# timing_report.tcl : engine slack, worst paths and cell census
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set build $::env(ENGINE_BUILD)
set stage $::env(ENGINE_STAGE)

read_db $build/$stage.odb
read_sdc $::env(ENGINE_SDC)
source $engine_platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set file $::env(ENGINE_REPORTS)/${stage}_timing.txt
set report [open $file w]

# ============================================================================
#  Cells
# ============================================================================
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $report [format "%-28s %10d" cells $cells]
puts $report [format "%-28s %10.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "%-28s %10.1f" cell_area_um2 $area]
puts $report [format "%-28s %10.1f" utilization_pct [expr {100.0 * $area / $core_area}]]

# ============================================================================
#  Slack by capturing clock
# ============================================================================
# SS, 0.63 V, 100 C with 5% derates, uncertainty, ideal clocks and
# placement parasitics.
puts $report ""
puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock {clk_ch clk_d2 clk_d4} {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $failing]
}

# ============================================================================
#  Failing paths by unit
# ============================================================================
# Start and end registers are grouped by the RTL instance path that their
# names carry, so each row points at one pair of units.
proc unit_of {name} {
  regsub {\\} $name {} name
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "det_engine"}
}
set pairs [dict create]
foreach path_end [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  # The path's pins run from its end back to the clock source, so the first
  # clock pin met is the launching register's.
  set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  set launch [lsearch -glob $pins */CLK]
  set start [lindex $pins [expr {$launch >= 0 ? $launch : "end"}]]
  set end [get_full_name [$path_end pin]]
  set key [list [unit_of [lindex [split $start /] 0]] [unit_of [lindex [split $end /] 0]]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $pairs $key]} { dict set pairs $key [list $slack 0 $start $end] }
  lassign [dict get $pairs $key] worst count first last
  dict set pairs $key [list [expr {min($worst, $slack)}] [incr count] $first $last]
}
puts $report ""
puts $report [format "%-34s %-34s %9s %7s" from to worst_ps endpoints]
foreach entry [lsort -real -index 1 [lmap {key value} $pairs { list $key [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry key worst count
  puts $report [format "%-34s %-34s %9.1f %7d" {*}$key $worst $count]
}
close $report

# ============================================================================
#  Worst paths
# ============================================================================
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $file
puts [exec head -40 $file]
