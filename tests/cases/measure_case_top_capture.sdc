# ---------------------------------------------------------------------------
# measure_case_top_capture.sdc : capture constraints of the case top
# ---------------------------------------------------------------------------

# ============================================================================
#  Clocks
# ============================================================================
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
set_clock_uncertainty -setup 300 [get_clocks clk_ch]
set_clock_uncertainty -hold  8   [get_clocks clk_ch]

# ============================================================================
#  Mode and variation
# ============================================================================
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
#  Ports
# ============================================================================
source /opt/signoff/sdc.tcl
set_input_delay  {*}[at_mean_arrival clk_ch] 0 [get_ports din]
set_output_delay {*}[at_mean_arrival clk_ch] 0 [get_ports dout]
