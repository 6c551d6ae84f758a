# ---------------------------------------------------------------------------
# ceanothus_det_shift.sdc : top sign-off constraints, scan shift mode
# ---------------------------------------------------------------------------

# ============================================================================
#  Test clock : 100 MHz on clk_ch, clk_wr and pclk
# ============================================================================
# The tester drives one clock on all three pins, so the three are timed as
# synchronous. Every path between them keeps its setup check. Every path
# between them keeps its hold check too, except the paths between pclk and
# clk_ch in either direction (handshakes, at the end of this file).
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
create_clock -name clk_wr -period 10000 [get_ports clk_wr]
create_clock -name pclk   -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_ch clk_wr pclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk_ch clk_wr pclk}]

# ============================================================================
#  Mode
# ============================================================================
# In the shift mode the test muxes put clk_ch on the divided branches, the
# dividers reach no clock pin, and test_mode opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# In the shift mode every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
#  On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macro has only a typical view, so its own delays take
# 10% either way in place of the 5%.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files
source [file join [file dirname [file normalize [info script]]] ceanothus_det_engines.sdc]

# ============================================================================
#  Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
#  Port budgets
# ============================================================================
# The tester drives and strobes every port 3000 ps from its test clock edge,
# the scan budget of the specification, so no port is left unconstrained.
source /opt/signoff/sdc.tcl
set ch_arrival [at_mean_arrival clk_ch]
set wr_arrival [at_mean_arrival clk_wr]
set apb_arrival [at_mean_arrival pclk]

set channel_inputs [get_ports {ingest_valid ingest_data* ingest_start ingest_end llr_ready}]
set_input_delay  {*}$ch_arrival -max 3000 $channel_inputs
set_input_delay  {*}$ch_arrival -min 0    $channel_inputs
set channel_outputs [get_ports {ingest_ready llr_valid llr_data* llr_start llr_end phase_west phase_east}]
set_output_delay {*}$ch_arrival -max 3000 $channel_outputs
set_output_delay {*}$ch_arrival -min 0    $channel_outputs

# Each chain's ports take the clock of its registers, the write bus chain
# (bit 35) clk_wr, the APB chain (bit 36) pclk, and every other chain clk_ch.
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  regexp {^(scan_in|scan_out)\[(\d+)\]$} [get_name $port] -> direction bit
  switch $bit {
    35      { set arrival $wr_arrival }
    36      { set arrival $apb_arrival }
    default { set arrival $ch_arrival }
  }
  if {$direction eq "scan_in"} {
    set_input_delay  {*}$arrival -max 3000 $port
    set_input_delay  {*}$arrival -min 0    $port
  } else {
    set_output_delay {*}$arrival -max 3000 $port
    set_output_delay {*}$arrival -min 0    $port
  }
}

set_input_delay  {*}$wr_arrival -max 3000 [get_ports write_bus_in*]
set_input_delay  {*}$wr_arrival -min 0    [get_ports write_bus_in*]
set_output_delay {*}$wr_arrival -max 3000 [get_ports write_bus_out*]
set_output_delay {*}$wr_arrival -min 0    [get_ports write_bus_out*]

set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$apb_arrival -max 3000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 3000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_arrival -min 0    [get_ports {prdata* pready pslverr}]

# ============================================================================
#  Asynchronous resets
# ============================================================================
# rst_n and presetn stay asynchronous in shift and reach only the first stage
# of their synchronizers. Each keeps its functional bound.
set_input_delay {*}$ch_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival 0 [get_ports presetn]

# rst_n to its clk_ch synchronizer, bounded by one functional clk_ch period
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# A synchronizer samples rst_n at any time, so its hold check is dropped
set_false_path -hold -from [get_ports rst_n]

# presetn to its pclk synchronizer, bounded by one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]

# A synchronizer samples presetn at any time, so its hold check is dropped
set_false_path -hold -from [get_ports presetn]

# ============================================================================
#  Configuration and status handshakes
# ============================================================================
# The handshake synchronizers see one test clock on both sides in shift, but
# the pclk and clk_ch trees are built apart, and after the tree the clk_ch
# registers sit about 400 ps after the pclk registers. In shift every flop
# takes its scan input, and no chain crosses between the two clocks, so the
# paths between them are the functional handshake alone: the first
# synchronizer stages and the held words, whose hold the handshake keeps as
# in the functional mode. Setup stays timed at 10 ns.

# Into the clk_ch side, hold not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ch]

# Into the pclk side, hold not checked
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks pclk]
