# ---------------------------------------------------------------------------
# det_engine_func.sdc : engine sign-off constraints, functional mode
# ---------------------------------------------------------------------------

set engine_sdc_dir [file dirname [file normalize [info script]]]
source $engine_sdc_dir/det_engine_clocks.sdc

# ============================================================================
#  Mode
# ============================================================================
# Functional mode: the test muxes select the dividers and the gates follow
# their enables.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source $engine_sdc_dir/det_engine_electrical.sdc
source $engine_sdc_dir/det_engine_ports.sdc
