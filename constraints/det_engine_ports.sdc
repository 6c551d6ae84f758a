# ---------------------------------------------------------------------------
# det_engine_ports.sdc : engine port budgets in the functional mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Each transfer across the engine edge gives 60% of its window, one period of
# the faster clock, to the top, whose path crosses the spine, and 40% to the
# engine, which registers every port beside its pin. Minimum delays of 0
# leave the hold margin to each side.
set ch_outside 667
set d2_outside 1333
set d4_outside 2666

# ============================================================================
#  clk_ch : reset, divider hold and gate enable
# ============================================================================
set ch_arrival [at_mean_arrival clk_ch]
set_input_delay  {*}$ch_arrival -max $ch_outside [get_ports {ch_reset divider_hold}]
set_input_delay  {*}$ch_arrival -min 0           [get_ports {ch_reset divider_hold}]
set_output_delay {*}$ch_arrival -max $ch_outside [get_ports running]
set_output_delay {*}$ch_arrival -min 0           [get_ports running]

# run leaves a clk_d4 register in the top and is taken on the free clk_ch at
# the next clk_ch edge, so its window is one clk_ch period.
set d4_arrival [at_mean_arrival clk_d4]
set_input_delay  {*}$d4_arrival -max $ch_outside [get_ports run]
set_input_delay  {*}$d4_arrival -min 0           [get_ports run]

# ============================================================================
#  clk_d2 : sample stream
# ============================================================================
set d2_arrival [at_mean_arrival clk_d2]
set_input_delay  {*}$d2_arrival -max $d2_outside [get_ports sample_*]
set_input_delay  {*}$d2_arrival -min 0           [get_ports sample_*]

# ============================================================================
#  clk_d4 : configuration, LLRs and status
# ============================================================================
set_input_delay  {*}$d4_arrival -max $d4_outside [get_ports cfg_*]
set_input_delay  {*}$d4_arrival -min 0           [get_ports cfg_*]
set_output_delay {*}$d4_arrival -max $d4_outside [get_ports {llr_* status_*}]
set_output_delay {*}$d4_arrival -min 0           [get_ports {llr_* status_*}]

# ============================================================================
#  Test ports
# ============================================================================
# Chains are timed on clk_ch here, with the budget of the clk_ch ports.
set_input_delay  {*}$ch_arrival -max $ch_outside [get_ports scan_in*]
set_input_delay  {*}$ch_arrival -min 0           [get_ports scan_in*]
set_output_delay {*}$ch_arrival -max $ch_outside [get_ports scan_out*]
set_output_delay {*}$ch_arrival -min 0           [get_ports scan_out*]

# scan_en and test_mode change only between tests, so they keep a whole
# clk_ch cycle for their trees, which a flow that leaves them free builds.
set_input_delay  {*}$ch_arrival -max 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$ch_arrival -min 0 [get_ports {scan_en test_mode}]
