// ---------------------------------------------------------------------------
// engine_clocks.sv : engine dividers, test muxes, clock gates and resets
// ---------------------------------------------------------------------------

module engine_clocks (
  input  logic       clk_ch,
  input  logic       ch_reset,
  input  logic       divider_hold,
  input  logic       run,
  input  logic       test_mode,
  output logic       clk_ch_gated,
  output logic       clk_d2_gated,
  output logic       clk_d4_gated,
  output logic       running,
  output logic       reset_ch,
  output logic       reset_d2,
  output logic       reset_d4,
  output logic [1:0] phase
);

  logic ch_reset_q;
  logic divider_hold_q;
  logic run_q;
  logic div2;
  logic div4;
  logic div2_next;
  logic div4_next;
  logic divided_edge_next;
  logic common_edge_next;
  logic boundary_edge_next;
  logic gate_enable;
  logic reset_divided;
  logic reset_common;
  logic clk_d2;
  logic clk_d4;

  // Port registers
  always_ff @(posedge clk_ch) begin
    ch_reset_q <= ch_reset;
    divider_hold_q <= divider_hold;
    run_q <= run;
  end

  // Dividers
  assign div2_next = ~divider_hold_q & ~div2;
  assign div4_next = ~divider_hold_q & (div4 ^ ~div2);

  always_ff @(posedge clk_ch) begin
    div2 <= div2_next;
    div4 <= div4_next;
  end

  // Kind of the coming clk_ch edge
  assign divided_edge_next = ~divider_hold_q & ~div2;
  assign common_edge_next = ~divider_hold_q & ~div2 & ~div4;
  assign boundary_edge_next = ~divider_hold_q & div2 & ~div4;

  // Test muxes
  // The SDC defines clk_d2 on u_mux_d2/u_mux/Y, so keep the instance names.
  clock_mux u_mux_d2 (
    .clk_func    (div2),
    .clk_test    (clk_ch),
    .select_test (test_mode),
    .clk_out     (clk_d2)
  );

  // The SDC defines clk_d4 on u_mux_d4/u_mux/Y.
  clock_mux u_mux_d4 (
    .clk_func    (div4),
    .clk_test    (clk_ch),
    .select_test (test_mode),
    .clk_out     (clk_d4)
  );

  // Gate enable and divided-branch reset
  // Both change only on clk_ch edges that raise no divided clock, so every gate
  // acts from the next common edge and zero-delay simulation matches silicon.
  always_ff @(posedge clk_ch) begin
    if (~divided_edge_next) begin
      reset_divided <= ch_reset_q;
    end
  end

  // Keep the gates open until reset_d4 has taken the release at a common edge.
  // A branch stopped with its reset still asserted would reset itself again on
  // restart and lose the beat offered then.
  always_ff @(posedge clk_ch) begin
    if (common_edge_next) begin
      reset_common <= reset_divided;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (~divided_edge_next & (ch_reset_q | reset_common)) begin
      gate_enable <= 1'b1;
    end else if (boundary_edge_next) begin
      gate_enable <= run_q;
    end
  end

  assign running = gate_enable;

  // Clock gates
  // Gated clk_ch branch root, u_gate_ch/u_icg/GCLK.
  clock_gate u_gate_ch (
    .clk         (clk_ch),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_ch_gated)
  );

  // Gated clk_d2 branch root, u_gate_d2/u_icg/GCLK.
  clock_gate u_gate_d2 (
    .clk         (clk_d2),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_d2_gated)
  );

  // Gated clk_d4 branch root, u_gate_d4/u_icg/GCLK.
  clock_gate u_gate_d4 (
    .clk         (clk_d4),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_d4_gated)
  );

  // Branch resets
  always_ff @(posedge clk_ch_gated) begin
    reset_ch <= ch_reset_q;
  end

  always_ff @(posedge clk_d2_gated) begin
    reset_d2 <= reset_divided;
  end

  always_ff @(posedge clk_d4_gated) begin
    reset_d4 <= reset_divided;
  end

  // Gated phase counter
  always_ff @(posedge clk_ch_gated) begin
    if (reset_ch) begin
      phase <= {~div4_next, ~div2_next};
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
