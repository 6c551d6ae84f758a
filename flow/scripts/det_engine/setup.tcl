# ---------------------------------------------------------------------------
# setup.tcl : engine session setup, kit views at the slow corner
# ---------------------------------------------------------------------------

source $::env(ENGINE_SETTINGS)
set_thread_count $engine_threads

# ============================================================================
#  Technology and cells
# ============================================================================
read_lef $engine_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $engine_thresholds {
  read_lef $engine_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SS, 0.63 V, 100 C. The SIMPLE libraries have timing groups on output
# ports, which STA reports on every read.
suppress_message STA 1212
foreach vt $engine_thresholds {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $engine_platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
  }
  read_liberty $engine_platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
