# ---------------------------------------------------------------------------
# settings.tcl : top settings by stage of the flow
# ---------------------------------------------------------------------------

# ============================================================================
#  Kit
# ============================================================================
set top_platform_dir     [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)" : "/opt/orfs/flow"}]/platforms/asap7
set top_thresholds       {L R}
set top_site             asap7sc7p5t
set top_tap_cell         TAPCELL_ASAP7_75t_L
set top_threads          [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]
set top_sdc              constraints/ceanothus_det_flow.sdc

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
#  Scan
# ============================================================================
# The engines take scan_in[31:0]. The top's own chains follow from bit 32,
# one for each clock of the specification's clock table, in its order.
set top_chains           {clk_ch clk_d2 clk_d4 clk_wr pclk}
set top_first_chain      32

# ============================================================================
#  Pins
# ============================================================================
set top_pin_depth        0.5

# ============================================================================
#  Power grid
# ============================================================================
# M1 to M6 follow the kit's stock strategy in the top's own rows. M7 to M9
# cover the whole die and join the engines' M6 straps.
set top_m7_width         0.544
set top_m7_pitch         10.8
set top_m8_width         1.6
set top_m8_pitch         4.5
set top_m9_width         1.6
set top_bump_pitch       50.0
set top_bump_size        16.0

# ============================================================================
#  Placement
# ============================================================================
set top_place_density    0.55
set top_max_fanout       24
set top_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ============================================================================
#  Clock trees
# ============================================================================
# The trunk climbs the middle channel with a buffer for each step, and runs
# along each side of the spine an inset inside the engine pins. At SS a
# buffer costs more than the wire that it splits, so the step is long. The
# banks' own H runs an inset above them.
set top_trunk_buffer     BUFx12f_ASAP7_75t_L
set top_tree_buffer      BUFx12f_ASAP7_75t_L
set top_delay_buffer     BUFx2_ASAP7_75t_R
# A delay buffer ahead of a tree buffer takes about 30 ps at SS.
set top_pad_delay        30.0
set top_trunk_step       75.0
# Along each side of the spine the trunk runs 112 um from the centre to each
# half and 56 um on to each leaf. The router took M4 for some of those runs
# and M6 for others, and the engines on the M4 runs came 25 to 40 ps late
# (spread 41.7 ps, run 12). A buffer at most every 40 um keeps each run's
# wire delay, and with it the layer's share, small.
set top_trunk_segment    40.0
set top_trunk_inset      4.0
set top_bank_inset       2.0

# Insertion at SS from the clk_ch pin, in ps. The trunk's budget is 280 ps.
# The top's registers are padded to meet the engines' registers, which stand
# their own insertion behind the pin, as the routed engine's clock report
# gives it for each clock. The banks' clock pins lead the top's clk_d2
# registers by 60 ps to 100 ps.
# The tree stage times the trees on placement parasitics. These read the
# engine pins later than the extracted layout did: 62 ps in run 10 (298 ps
# against 236 ps), 49 ps in run 12 (351 ps against 301.8 ps). Most of that
# was wire on the long runs, which now have buffers between, so the trunk
# aims 20 ps above its budget of 280 ps and pads only below 290 ps, and the
# top's registers aim at the engine pins 20 ps earlier than estimated.
# They read the banks' lead shorter than extraction did, by 32 ps in run 10
# (73 ps against 104.7 ps) and 37 ps in run 12 (74.6 ps against 111.3 ps),
# so the lead is aimed at 80 ps as extracted, 45 ps on placement parasitics.
set top_engine_pin_latency      300
set top_trunk_extraction        20
set top_engine_pin_window       20
set top_bank_lead               80
set top_bank_lead_extraction    35
set top_latency_tolerance       10
set top_max_pads                40

# ============================================================================
#  Repair after the tree
# ============================================================================
set top_hold_margin      5

# Sign-off's clock slew limit, 60 ps at TT, which the routed repair applies
# to register clock pins at SS, where slews read higher.
set top_clock_slew_limit 60

# ============================================================================
#  Routing
# ============================================================================
# Signals route on M2 to M7, the clock trees from M4 up.
set top_min_layer        M2
set top_max_layer        M7
set top_min_clock_layer  M4
set top_layer_adjustment 0.25

# ============================================================================
#  Fill
# ============================================================================
set top_fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
