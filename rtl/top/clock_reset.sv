// ---------------------------------------------------------------------------
// clock_reset.sv : top divider, reset sequence and phase outputs
// ---------------------------------------------------------------------------

module clock_reset (
  input  logic       clk_ch,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       clk_d2,
  output logic       clk_d4,
  output logic [7:0] engine_ch_reset,
  output logic [7:0] engine_divider_hold,
  output logic       port_clear,
  output logic       reset_d2,
  output logic       reset_d4,
  output logic       phase_west,
  output logic       phase_east,
  output logic       reset_apb
);

  logic       reset_sync_n;
  logic       reset_sync_n_q;
  logic       reset_restart;
  logic       sequence_active;
  logic [7:0] clear_steps;
  logic [3:0] hold_steps;
  logic [8:0] start_steps;
  logic       clear_done;
  logic       hold_request;
  logic       hold_stage1;
  logic       reset_stage1;
  logic       hold_stage2;
  logic       hold_stage3;
  logic       reset_stage2;
  logic       reset_stage3;
  logic       div2;
  logic       div4;
  logic       div2_next;
  logic       div4_next;
  logic       reset_divided;
  logic       phase_next;
  logic       presetn_sync;

  // Channel reset synchronizer
  sync_cell u_sync_rst (
    .clk (clk_ch),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk_ch) begin
    reset_sync_n_q <= reset_sync_n;
  end

  assign reset_restart = reset_sync_n_q & ~reset_sync_n;

  // Reset sequence
  // The step counters are shift registers that fill with ones, so a
  // four-state start resolves within one sequence without a reset of its own.
  always_ff @(posedge clk_ch) begin
    sequence_active <= ~reset_sync_n | (sequence_active & ~start_steps[8]);
  end

  always_ff @(posedge clk_ch) begin
    if (sequence_active & ~reset_restart) begin
      clear_steps <= {clear_steps[6:0], 1'b1};
    end else begin
      clear_steps <= '0;
    end
  end

  assign clear_done = clear_steps[7];

  always_ff @(posedge clk_ch) begin
    if (sequence_active & clear_done & reset_sync_n) begin
      hold_steps <= {hold_steps[2:0], 1'b1};
    end else begin
      hold_steps <= '0;
    end
  end

  // The start phase lasts ten cycles, its eight and two more, so that ch_reset
  // falls at the engine pins on a common clk_d2 and clk_d4 edge.
  always_ff @(posedge clk_ch) begin
    if (sequence_active & hold_steps[3] & reset_sync_n) begin
      start_steps <= {start_steps[7:0], 1'b1};
    end else begin
      start_steps <= '0;
    end
  end

  assign hold_request = sequence_active & clear_done & ~hold_steps[3];

  // Shared pipeline stage
  always_ff @(posedge clk_ch) begin
    hold_stage1 <= hold_request;
    reset_stage1 <= sequence_active;
  end

  // Engine stage, registered again at each engine's pin
  // Each copy is a register of its own with the keep attribute, since
  // synthesis merges the bits of one register that share a D input, and the
  // merged register would drive all eight engines across the die.
  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_stage
    (* keep *)
    always_ff @(posedge clk_ch) begin
      engine_divider_hold[engine] <= hold_stage1;
      engine_ch_reset[engine] <= reset_stage1;
    end
  end

  // Top copies, one stage deeper to match the engine's pin register
  always_ff @(posedge clk_ch) begin
    hold_stage2 <= hold_stage1;
    hold_stage3 <= hold_stage2;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
  end

  assign port_clear = reset_stage3;

  // Top divider
  assign div2_next = ~hold_stage3 & ~div2;
  assign div4_next = ~hold_stage3 & (div4 ^ ~div2);

  always_ff @(posedge clk_ch) begin
    div2 <= div2_next;
    div4 <= div4_next;
  end

  // The SDC defines clk_d2 on u_mux_d2/u_mux/Y, so keep the instance name.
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

  // Divided-domain resets
  // The reset changes only on clk_ch edges that raise no divided clock, as in
  // every engine, so the top and the engines leave reset on the same edge.
  always_ff @(posedge clk_ch) begin
    if (hold_stage3 | div2) begin
      reset_divided <= reset_stage3;
    end
  end

  always_ff @(posedge clk_d2) begin
    reset_d2 <= reset_divided;
  end

  always_ff @(posedge clk_d4) begin
    reset_d4 <= reset_divided;
  end

  // Phase outputs
  // Each edge has its own register, kept through synthesis like the engine
  // stage, so that both can be placed at their pins.
  assign phase_next = ~hold_stage2 & ~div2_next & ~div4_next;

  (* keep *)
  always_ff @(posedge clk_ch) begin
    phase_west <= phase_next;
    phase_east <= phase_next;
  end

  // APB reset synchronizer
  sync_cell u_sync_preset (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign reset_apb = ~presetn_sync;

endmodule
