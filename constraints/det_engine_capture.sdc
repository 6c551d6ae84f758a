# ---------------------------------------------------------------------------
# det_engine_capture.sdc : engine sign-off constraints, scan capture mode
# ---------------------------------------------------------------------------

set engine_sdc_dir [file dirname [file normalize [info script]]]

# ============================================================================
#  Test clock : 100 MHz on clk_ch
# ============================================================================
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
set_clock_uncertainty -setup 300 [get_clocks clk_ch]
set_clock_uncertainty -hold  8   [get_clocks clk_ch]

# ============================================================================
#  Mode
# ============================================================================
# Capture mode: the test muxes put clk_ch on the divided branches, the
# dividers reach no clock pin, and test_mode opens every clock gate, so one
# capture pulse clocks every register of the engine.
# The flow's and the views' sessions set ::engine_test_mode_free and leave
# test_mode free, because OpenSTA passes no clock edge through an ICG cell
# whose SE input is held at 1. This mode defines no divided clock, so the
# muxes still pass only the test clock.
if {![info exists ::engine_test_mode_free] || !$::engine_test_mode_free} {
  set_case_analysis 1 [get_ports test_mode]
}

# Capture mode: every scan flop takes its functional input.
# OpenSTA still times the scan flops' SI checks, and the shift mode times
# their D checks, so both test modes time the same paths.
set_case_analysis 0 [get_ports scan_en]

source $engine_sdc_dir/det_engine_electrical.sdc

# ============================================================================
#  Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl

# The top drives the engine's inputs and takes its outputs on the same test
# clock. Each side gets the scan budget of the specification, 3000 ps from
# the mean arrival of clk_ch at the engine's registers, as in the shift mode.
set test_outside 3000
set test_arrival [at_mean_arrival clk_ch]
set_input_delay  {*}$test_arrival -max $test_outside [all_inputs -no_clocks]
set_input_delay  {*}$test_arrival -min 0             [all_inputs -no_clocks]
set_output_delay {*}$test_arrival -max $test_outside [all_outputs]
set_output_delay {*}$test_arrival -min 0             [all_outputs]
