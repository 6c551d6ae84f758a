# ---------------------------------------------------------------------------
# setup.tcl : top tool setup, views at the slow corner
# ---------------------------------------------------------------------------

source $::env(TOP_SETTINGS)
set_thread_count $top_threads
set top_build $::env(TOP_BUILD)
file mkdir $top_build/reports

# ============================================================================
#  Technology, cells and macros
# ============================================================================
read_lef $top_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $top_thresholds {
  read_lef $top_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $top_platform_dir/lef/fakeregfile_128x64.lef
if {$::env(TOP_ENGINE_LEF) eq ""} {
  error "no engine abstract: build the engine's views or name one with TOP_ENGINE_LEF"
}
read_lef $::env(TOP_ENGINE_LEF)

# ============================================================================
#  Liberty
# ============================================================================
# SS, 0.63 V, 100 C. The kit's libraries come first, because their units
# (ps, fF) are the SDC's. The SIMPLE libraries have timing groups on output ports,
# which STA reports on every read.
suppress_message STA 1212
foreach vt $top_thresholds {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $top_platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
  }
  read_liberty $top_platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $top_platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Until the engine's views exist, its pins have no arcs and the paths
# across its edge are not timed.
if {$::env(TOP_ENGINE_LIB_SLOW) ne ""} {
  read_liberty $::env(TOP_ENGINE_LIB_SLOW)
}

# ============================================================================
#  Wire parasitics
# ============================================================================
proc top_wire_rc {} {
  source $::top_platform_dir/setRC.tcl
}
