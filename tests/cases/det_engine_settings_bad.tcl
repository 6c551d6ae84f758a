# ---------------------------------------------------------------------------
# det_engine_settings_bad.tcl : engine settings that the floorplan check rejects
# ---------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/../../flow/det_engine/settings.tcl

# Utilization above the specification's 58%, and signals routed on M7
set engine_utilization 0.65
set engine_max_layer   M7
