# ---------------------------------------------------------------------------
# det_engine_clocks.sdc : engine functional clocks
# ---------------------------------------------------------------------------

# ============================================================================
#  clk_ch : channel clock port, 900 MHz
# ============================================================================
create_clock -name clk_ch -period 1111 [get_ports clk_ch]
set_clock_uncertainty -setup 34 [get_clocks clk_ch]
set_clock_uncertainty -hold  8  [get_clocks clk_ch]

# ============================================================================
#  clk_d2, clk_d4 : divided clocks
# ============================================================================
# Each divided clock is defined on the output of its test mux, not on the
# divider flop: a generated clock on a flop's own output crashes the tree
# builder. Rising edges align with clk_ch, so crossings stay single-cycle.
set mux_d2 [get_pins {*u_mux_d2?u_mux/Y}]
if {[llength $mux_d2] != 1} { error "clk_d2: expected one test mux output, found [llength $mux_d2]" }
create_generated_clock -name clk_d2 -source [get_ports clk_ch] -divide_by 2 $mux_d2
set_clock_uncertainty -setup 67 [get_clocks clk_d2]
set_clock_uncertainty -hold  8  [get_clocks clk_d2]

set mux_d4 [get_pins {*u_mux_d4?u_mux/Y}]
if {[llength $mux_d4] != 1} { error "clk_d4: expected one test mux output, found [llength $mux_d4]" }
create_generated_clock -name clk_d4 -source [get_ports clk_ch] -divide_by 4 $mux_d4
set_clock_uncertainty -setup 134 [get_clocks clk_d4]
set_clock_uncertainty -hold  8   [get_clocks clk_d4]

# ============================================================================
#  Gated branches
# ============================================================================
# u_gate_ch, u_gate_d2 and u_gate_d4 pass their master clocks unchanged. The
# ICG cells' own Liberty checks time the enable register against each branch.
