# ---------------------------------------------------------------------------
# det_engine.sdc : engine flow constraints, test ports left free
# ---------------------------------------------------------------------------

# The flow times both modes at once: with scan_en and test_mode free, shift
# paths get their hold repair alongside the functional paths.
set engine_sdc_dir [file dirname [file normalize [info script]]]
source $engine_sdc_dir/det_engine_clocks.sdc
source $engine_sdc_dir/det_engine_electrical.sdc
source $engine_sdc_dir/det_engine_ports.sdc
