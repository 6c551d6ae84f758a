# ---------------------------------------------------------------------------
# det_engine_electrical.sdc : engine derates, port drivers and loads
# ---------------------------------------------------------------------------

# ============================================================================
#  On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
#  Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The engine's timing views are written without a driver on clk_ch, because
# write_timing_model adds that driver's delay to every arc. A view session
# sets ::engine_views to 1 before it reads the mode file.
if {![info exists ::engine_views] || !$::engine_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_ch]
}
