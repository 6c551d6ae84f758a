# ---------------------------------------------------------------------------
# report.tcl : engine slack, clock tree and cells, one mode and corner
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
source [file dirname [info script]]/clock_latency.tcl
set build $::env(ENGINE_BUILD)
set stage $::env(ENGINE_STAGE)
set mode $::env(ENGINE_MODE)

read_db $build/$stage.odb
set block [ord::get_db_block]

# ============================================================================
#  Parasitics
# ============================================================================
# Placement estimates up to the tree, global routes after global routing,
# which are routed again here with the stage's own settings, and extracted
# wires once routed. Parasitics come before the constraints, so that the
# port loads are not counted twice.
source $engine_platform_dir/setRC.tcl
if {$stage in {place cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set_routing_layers -signal $engine_min_layer-$engine_max_layer -clock $engine_min_clock_layer-$engine_max_layer
  set_global_routing_layer_adjustment $engine_min_layer-$engine_max_layer 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $build/$stage.spef
}

set ::clock_tree_built 1
set ::engine_test_mode_free 1
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_$mode.sdc
set_propagated_clock [all_clocks]

set file $::env(ENGINE_REPORTS)/${stage}_${mode}_$engine_corner.txt
set report [open $file w]
puts $report "$stage, $mode mode, $engine_corner corner"

# ============================================================================
#  Cells
# ============================================================================
# Taps, fill and decap cells are left out. Hold buffers are the resizer's
# hold instances, clock buffers the tree builder's and the balance buffers.
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[regexp {^(clkbuf|clkload|clock_delay)} [$inst getName]]} { incr clock_cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $report ""
puts $report [format "%-24s %10d" cells $cells]
puts $report [format "%-24s %10.1f" slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "%-24s %10.1f" cell_area_um2 $area]
puts $report [format "%-24s %10.1f" utilization_pct [expr {100.0 * $area / $core_area}]]
puts $report [format "%-24s %10d" clock_buffers $clock_cells]
puts $report [format "%-24s %10d" hold_buffers $hold_cells]
puts $report [format "%-24s %10.1f" hold_buffer_area_um2 $hold_area]
puts $report [format "%-24s %10.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $area}]]

# ============================================================================
#  Slack by capturing clock
# ============================================================================
puts $report ""
puts $report [format "%-8s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {check delay} {setup max hold min} {
    set wns 0.0
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $clock -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
      incr failing
    }
    puts $report [format "%-8s %-6s %10.1f %12.1f %8d" $clock $check $wns $tns $failing]
  }
}

# ============================================================================
#  Insertion delay by branch
# ============================================================================
# Late latency of each register's rising clock edge from the clk_ch pin. The
# free root holds the port registers and the enable, and the divider flops
# are listed apart.
set branches [branch_latencies]
puts $report ""
puts $report [format "%-9s %-7s %9s %8s %8s %8s %8s" branch clock registers min_ps mean_ps max_ps spread_ps]
foreach branch [lsort [dict keys $branches]] {
  set by_clock [dict create]
  foreach entry [dict get $branches $branch] {
    dict lappend by_clock [lindex $entry 1] [lindex $entry 2]
  }
  dict for {clock times} $by_clock {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-9s %-7s %9d %8.1f %8.1f %8.1f %8.1f" $branch $clock [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

# ============================================================================
#  Skew over exchanging registers
# ============================================================================
# For every register pair that a timed path joins, the capturing register's
# late latency less the launching one's. A path's pins run from its end back
# to the clock source, so the first clock pin met is the launching
# register's, ahead of the gates' own CLK pins. Pairs from the free root to the
# branches cross by design and are listed apart.
set late_of [dict create]
dict for {branch entries} $branches {
  foreach entry $entries {
    dict set late_of [lindex $entry 0] [list $branch [lindex $entry 2]]
  }
}
set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
  set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  set launch [lsearch -inline -glob $pins */CLK]
  set capture [regsub {/[^/]+$} [get_full_name [$path_end pin]] /CLK]
  if {![dict exists $late_of $launch] || ![dict exists $late_of $capture]} continue
  lassign [dict get $late_of $launch] from launch_time
  lassign [dict get $late_of $capture] to capture_time
  set skew [expr {$capture_time - $launch_time}]
  set key [list $from $to]
  if {![dict exists $pairs $key]} { dict set pairs $key [list $skew $skew 0] }
  lassign [dict get $pairs $key] low high count
  dict set pairs $key [list [expr {min($low, $skew)}] [expr {max($high, $skew)}] [incr count]]
}
puts $report ""
puts $report [format "%-9s %-9s %8s %12s %12s" from to paths min_skew_ps max_skew_ps]
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] low high count
  puts $report [format "%-9s %-9s %8d %12.1f %12.1f" {*}$key $count $low $high]
}
close $report

# ============================================================================
#  Tool reports
# ============================================================================
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
puts [exec head -40 $file]
