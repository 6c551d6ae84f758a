# ---------------------------------------------------------------------------
# sdc_check.tcl : hand-off constraints against the hand-off netlist
# ---------------------------------------------------------------------------

set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)
set engine_folder $::env(HANDOFF_ENGINE_FOLDER)
set sdc $::env(HANDOFF_SDC)
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "ceanothus_det"}]
if {$level ni {ceanothus_det det_engine}} { error "sdc_check: unknown level $level" }

# ============================================================================
#  Libraries and netlist
# ============================================================================
suppress_msg 1212
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "ceanothus_det"} {
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $engine_folder/det_engine_${mode}_ss.lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_ss.spef

# ============================================================================
#  Constraints
# ============================================================================
# Any warning while the constraints are read, such as an object that
# matches nothing, fails the check.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts $output
if {$failed} { error "sdc_check: [file tail $sdc] does not read: $message" }
set warnings [lsearch -all -inline -regexp [split $output \n] {(?i)warning|error}]
if {[llength $warnings]} {
  error "sdc_check: [file tail $sdc] reads with [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
}

puts "[file tail $sdc]: read without a warning, [llength [all_clocks]] clocks"
puts [format "worst slack: setup %.2f ps, hold %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Clock periods, since the worst setup path of a test mode is a reset bound
# that does not depend on the period
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts "clock: $clock period [get_property [get_clocks $clock] period]"
}

# ============================================================================
#  Written constraints
# ============================================================================
# The port budgets name their reference registers through a procedure of
# the sign-off installation. Written out, they name the chosen register, so
# the hand-off file reads in any tool.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
  puts "wrote [file tail $::env(HANDOFF_SDC_OUT)]"
}
