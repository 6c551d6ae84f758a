# ---------------------------------------------------------------------------
# ceanothus_det_capture.sdc : top sign-off constraints, scan capture mode
# ---------------------------------------------------------------------------

# ============================================================================
#  Test clocks : 100 MHz on clk_ch, clk_wr and pclk
# ============================================================================
# The tester drives clk_ch, clk_wr and pclk from one 100 MHz timing set, so
# the three are timed as synchronous clocks. A capture cycle pulses exactly
# one of them, and the exceptions at the end of this file follow from that.
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
create_clock -name clk_wr -period 10000 [get_ports clk_wr]
create_clock -name pclk   -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_ch clk_wr pclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk_ch clk_wr pclk}]

# ============================================================================
#  Mode
# ============================================================================
# In the capture mode the test muxes put clk_ch on the divided branches, the
# dividers reach no clock pin, and test_mode opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# In the capture mode every scan flop takes its functional input.
# OpenSTA still times the scan flops' SI checks, and the shift mode times
# their D checks, so both test modes time the same paths.
set_case_analysis 0 [get_ports scan_en]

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
# Every port has the scan budget of the specification, 3000 ps of input and
# output delay, as in shift. Each delay counts from the mean arrival of the
# port's test clock at the registers, not from the clock pin's edge.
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
# The tester holds rst_n and presetn high through shift and capture. Each
# reaches only the first stage of its synchronizer and keeps its functional
# bound.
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
#  Paths between test clocks
# ============================================================================
# A capture cycle pulses one test clock alone. The register that launches a
# path between two test clocks therefore last changed at the final shift
# pulse, at least one test period before the capture pulse of the other
# clock, and does not change again before the next shift pulse, where every
# scan flop takes its scan input. The setup check at 10 ns stays. The hold
# check, which compares launch and capture on the same edge, describes a
# capture that pulses both clocks at once, and the procedure never runs one.
# The only such paths are the configuration and status handshakes between
# pclk and clk_ch, which in this mode also clocks the clk_d4 registers, and
# the APB reset into its synchronizer on the clk_d4 side.

# Configuration request, held word and APB reset into the clk_ch side, hold not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ch]

# Acknowledges and status snapshot into the pclk side, hold not checked
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks pclk]
