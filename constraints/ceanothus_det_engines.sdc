# ---------------------------------------------------------------------------
# ceanothus_det_engines.sdc : early derate on the engines' timing views
# ---------------------------------------------------------------------------

# The engine's timing view gives one clock-to-output table for both
# analyses: the latest path, with the engine's own late derate already in
# it. The top keeps its own late derate on it, which counts the engine's
# OCV twice for setup, and takes its early arrival as
# engine_view_early_derate of the table. The engine's view stage
# measures the earliest arrival at each output, with the early derate,
# against the view's table, and fails if any is below this factor (0.853 at
# worst over the five views of run 8). Both modes read the functional
# views, so both take this derate. The flat netlists have no view, and
# their engines keep the derates of the mode.
set engine_view_early_derate 0.82
set engine_views [get_cells -quiet -filter "ref_name == det_engine" u_engine_*]
if {[llength $engine_views]} {
  set_timing_derate -early -cell_delay $engine_view_early_derate $engine_views
}
