# ---------------------------------------------------------------------------
# settings.tcl : engine floorplan, scan, grid and placement settings
# ---------------------------------------------------------------------------

# ============================================================================
#  Kit
# ============================================================================
set engine_platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)" : "/opt/orfs/flow"}]/platforms/asap7
set engine_thresholds   {L R SL}
set engine_site         asap7sc7p5t
set engine_tap_cell     TAPCELL_ASAP7_75t_L
set engine_threads      8

# Cells that the platform bars, scan and gate cells that only the scan stage
# and the wrappers place, and the two Q flops that have no scan twin.
set engine_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ============================================================================
#  Floorplan
# ============================================================================
set engine_utilization  0.58
set engine_core_margin  1.08
set engine_pin_layer    M5
set engine_tap_distance 25

# ============================================================================
#  Scan
# ============================================================================
# Chain index by clock domain, as the scan ports are numbered.
set engine_chains       {free_ch gated_ch d2 d4}

# ============================================================================
#  Routing and power grid
# ============================================================================
set engine_min_layer       M2
set engine_max_layer       M6
set engine_min_clock_layer M4
set engine_supply_layer    M6
set engine_strap_pitch     5.4

# ============================================================================
#  Placement
# ============================================================================
set engine_place_density 0.72
set engine_max_fanout    24
