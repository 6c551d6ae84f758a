# ---------------------------------------------------------------------------
# ceanothus_det.sdc : top flow constraints, test ports left free
# ---------------------------------------------------------------------------

# The flow times both modes at once. With scan_en and test_mode free, shift
# paths get their hold repair alongside the functional paths. The functional
# sign-off mode reads this file after its case analysis.

# ============================================================================
#  clk_ch : channel clock, south port, 900 MHz
# ============================================================================
create_clock -name clk_ch -period 1111 [get_ports clk_ch]
set_clock_uncertainty -setup 34 [get_clocks clk_ch]
set_clock_uncertainty -hold  8  [get_clocks clk_ch]

# ============================================================================
#  clk_d2, clk_d4 : top divider
# ============================================================================
# Each divided clock is defined on the output of its test mux, not on the
# divider flop, because a generated clock on a flop's own output crashes the
# tree builder. Rising edges align with clk_ch, so crossings stay single-cycle.
set mux_d2 [get_pins {u_clock_reset?u_mux_d2?u_mux/Y}]
if {[llength $mux_d2] != 1} { error "clk_d2: expected one test mux output, found [llength $mux_d2]" }
create_generated_clock -name clk_d2 -source [get_ports clk_ch] -divide_by 2 $mux_d2
set_clock_uncertainty -setup 67 [get_clocks clk_d2]
set_clock_uncertainty -hold  8  [get_clocks clk_d2]

set mux_d4 [get_pins {u_clock_reset?u_mux_d4?u_mux/Y}]
if {[llength $mux_d4] != 1} { error "clk_d4: expected one test mux output, found [llength $mux_d4]" }
create_generated_clock -name clk_d4 -source [get_ports clk_ch] -divide_by 4 $mux_d4
set_clock_uncertainty -setup 134 [get_clocks clk_d4]
set_clock_uncertainty -hold  8   [get_clocks clk_d4]

# ============================================================================
#  clk_wr : write bus, north port, 600 MHz
# ============================================================================
create_clock -name clk_wr -period 1666 [get_ports clk_wr]
set_clock_uncertainty -setup 50 [get_clocks clk_wr]
set_clock_uncertainty -hold  8  [get_clocks clk_wr]

# ============================================================================
#  pclk : APB, north port, 100 MHz
# ============================================================================
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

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

source /opt/signoff/sdc.tcl
set ch_arrival [at_mean_arrival clk_ch]
set d2_arrival [at_mean_arrival clk_d2]
set d4_arrival [at_mean_arrival clk_d4]
set wr_arrival [at_mean_arrival clk_wr]
set apb_arrival [at_mean_arrival pclk]

# ============================================================================
#  West : ingest on clk_d2
# ============================================================================
set_input_delay  {*}$d2_arrival -max 1000 [get_ports {ingest_valid ingest_data* ingest_start ingest_end}]
set_input_delay  {*}$d2_arrival -min 0    [get_ports {ingest_valid ingest_data* ingest_start ingest_end}]
set_output_delay {*}$d2_arrival -max 1000 [get_ports ingest_ready]
set_output_delay {*}$d2_arrival -min 0    [get_ports ingest_ready]

# ============================================================================
#  East : LLRs on clk_d4
# ============================================================================
set_output_delay {*}$d4_arrival -max 1780 [get_ports {llr_valid llr_data* llr_start llr_end}]
set_output_delay {*}$d4_arrival -min 0    [get_ports {llr_valid llr_data* llr_start llr_end}]
set_input_delay  {*}$d4_arrival -max 1780 [get_ports llr_ready]
set_input_delay  {*}$d4_arrival -min 0    [get_ports llr_ready]

# ============================================================================
#  West and east : phase outputs on clk_ch
# ============================================================================
set_output_delay {*}$ch_arrival -max 555 [get_ports {phase_west phase_east}]
set_output_delay {*}$ch_arrival -min 0   [get_ports {phase_west phase_east}]

# ============================================================================
#  North to south : write bus on clk_wr
# ============================================================================
set_input_delay  {*}$wr_arrival -max 830 [get_ports write_bus_in*]
set_input_delay  {*}$wr_arrival -min 0   [get_ports write_bus_in*]
set_output_delay {*}$wr_arrival -max 830 [get_ports write_bus_out*]
set_output_delay {*}$wr_arrival -min 0   [get_ports write_bus_out*]

# ============================================================================
#  North : APB on pclk
# ============================================================================
set_input_delay  {*}$apb_arrival -max 4500 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$apb_arrival -min 0    [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb_arrival -max 4500 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_arrival -min 0    [get_ports {prdata* pready pslverr}]

# ============================================================================
#  South : test ports
# ============================================================================
# The chains are timed at speed with the shift budget's share of the period,
# 30% (3000 ps of 10000 ps). Each of the top's own chains is timed on its
# own clock, the write bus chain (bit 35) on clk_wr and the APB chain (bit
# 36) on pclk, and every other chain on clk_ch. scan_en and test_mode are
# constrained by the file that reads this one.
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  regexp {^(scan_in|scan_out)\[(\d+)\]$} [get_name $port] -> direction bit
  switch $bit {
    35      { set arrival $wr_arrival }
    36      { set arrival $apb_arrival }
    default { set arrival $ch_arrival }
  }
  if {$direction eq "scan_in"} {
    set_input_delay  {*}$arrival -max 333 $port
    set_input_delay  {*}$arrival -min 0   $port
  } else {
    set_output_delay {*}$arrival -max 333 $port
    set_output_delay {*}$arrival -min 0   $port
  }
}

# ============================================================================
#  Asynchronous resets
# ============================================================================
# rst_n and presetn are asynchronous and reach only the first stage of their
# synchronizers. Each is bounded by one period of that synchronizer's clock
# from the pin, and its hold check is dropped because the stage resolves any
# arrival time.
set_input_delay {*}$ch_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival 0 [get_ports presetn]

# rst_n to its clk_ch synchronizer, bounded by one clk_ch period
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# A synchronizer samples rst_n at any time, so its hold check is dropped
set_false_path -hold -from [get_ports rst_n]

# presetn to its pclk synchronizer, bounded by one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]

# A synchronizer samples presetn at any time, so its hold check is dropped
set_false_path -hold -from [get_ports presetn]

# ============================================================================
#  pclk and clk_d4 : configuration and status handshakes
# ============================================================================
# Both directions are four-phase handshakes. A request and an acknowledge go
# through synchronizers, and the held word is captured two or more clk_d4
# cycles later. Every path between the two clocks is bounded by one clk_d4
# period, which keeps the skew between the held bits below the handshake's
# own delay.

# Configuration request and held configuration word, bounded by one clk_d4 period
set_max_delay 4444 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_d4]

# Acknowledges and the status snapshot, bounded by one clk_d4 period
set_max_delay 4444 -ignore_clock_latency -from [get_clocks clk_d4] -to [get_clocks pclk]

# Hold is not checked between the two clocks. The first synchronizer stages
# sample an unrelated clock, and a held word (config_hold_q, status_snapshot_q)
# changes only while its request is low, at least two cycles of the capturing
# clock before the capture that the synchronized request enables. After the
# tree the clk_d4 registers sit about 500 ps after the pclk registers, and a
# hold check between the unrelated clocks would buffer every held bit for a
# race that the handshake never runs. The max delays above stay.

# Configuration word and request into the clk_d4 side, hold not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_d4]

# Acknowledges and status snapshot into the pclk side, hold not checked
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks pclk]
