# ---------------------------------------------------------------------------
# ceanothus_det_func.sdc : top sign-off constraints, functional mode
# ---------------------------------------------------------------------------

# ============================================================================
#  Mode
# ============================================================================
# In the functional mode the test muxes select the dividers, and the
# engines' gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# In the functional mode every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] ceanothus_det.sdc]
