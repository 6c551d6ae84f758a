# ---------------------------------------------------------------------------
# settings.tcl : top floorplan, grid and placement settings
# ---------------------------------------------------------------------------

# ============================================================================
#  Kit
# ============================================================================
set top_platform_dir     [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)" : "/opt/orfs/flow"}]/platforms/asap7
set top_thresholds       {L R}
set top_site             asap7sc7p5t
set top_tap_cell         TAPCELL_ASAP7_75t_L
set top_threads          [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]
set top_sdc              constraints/ceanothus_det.sdc

# ============================================================================
#  Floorplan
# ============================================================================
# Engines sit on a grid of 0.432 um, the common multiple of the site width
# and the M5 pitch, so that every engine pin lies on a top M5 track.
set top_grid_x           0.432
set top_row_height       0.27
set top_core_margin      1.08
set top_end_margin       7.776
set top_edge_strip       7.29
set top_engine_channel   11.232
set top_aspect_ratio     1.6
set top_spine_min        55.08

# Banks in the spine, each pair facing its reader channel
set top_macro_channel    12.0
set top_macro_gap        1.0
set top_engine_halo      1.08

# Write bus fences, rows along each side of the spine inside the engine halo
set top_fence_rows       4

# ============================================================================
#  Pins
# ============================================================================
set top_pin_layer_h      M4
set top_pin_layer_v      M5
set top_bus_layer        M7
set top_pin_depth        0.5

# ============================================================================
#  Power grid
# ============================================================================
# M1 to M6 follow the kit's stock strategy in the top's own rows. M7 to M9
# cover the whole die and join the engines' M6 straps.
set top_m7_width         0.544
set top_m7_pitch         10.8
set top_m8_width         1.6
set top_m8_pitch         12.5
set top_m9_width         1.6
set top_bump_pitch       50.0
set top_bump_size        16.0

# ============================================================================
#  Placement
# ============================================================================
set top_place_density    0.55
set top_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
