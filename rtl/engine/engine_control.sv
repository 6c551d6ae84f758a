// ---------------------------------------------------------------------------
// engine_control.sv : configuration, warm-up count and status of parts
// ---------------------------------------------------------------------------

module engine_control
  import engine_pkg::*;
(
  input  logic                    clk_d4,
  input  logic                    reset_d4,
  input  logic                    clk_ch,
  input  logic                    reset_ch,
  input  logic                    step,
  input  logic                    pair_valid,
  input  logic                    pair_first,
  input  logic                    part_done,
  input  logic [1:0]              phase,
  input  logic [STATES-1:0]       best_now,
  input  logic [STATES-1:0][7:0]  offset,
  input  logic [STATES-1:0][7:0]  gain,
  input  logic [23:0]             cfg_target_a,
  input  logic [23:0]             cfg_target_b,
  input  logic [7:0]              cfg_offset_init,
  input  logic [7:0]              cfg_gain_init,
  input  logic [2:0]              cfg_step_offset,
  input  logic [2:0]              cfg_step_gain,
  input  logic [3:0]              cfg_warmup,
  output target_t [3:0]           target_b,
  output noiseless_t [1:0][STATES-1:0] noiseless_a,
  output noiseless_t [1:0][STATES-1:0] noiseless_b,
  output noiseless_square_t [1:0][STATES-1:0] square_b,
  output logic [7:0]              offset_initial,
  output logic [7:0]              gain_initial,
  output logic [2:0]              step_offset,
  output logic [2:0]              step_gain,
  output logic                    emit,
  output logic                    status_busy,
  output logic [7:0]              status_offset,
  output logic [7:0]              status_gain
);

  target_t [3:0] target_a;
  logic [3:0] warmup;
  logic [7:0] warmup_pairs;
  logic [7:0] pair_count;
  logic [7:0] pair_index;
  logic       part_open;
  logic       part_closing;
  logic [7:0] offset_part;
  logic [7:0] gain_part;
  logic [7:0] offset_best;
  logic [7:0] gain_best;

  // Configuration registers
  always_ff @(posedge clk_d4) begin
    target_a <= cfg_target_a;
    target_b <= cfg_target_b;
    offset_initial <= cfg_offset_init;
    gain_initial <= cfg_gain_init;
    step_offset <= cfg_step_offset;
    step_gain <= cfg_step_gain;
    warmup <= cfg_warmup;
  end

  // Noiseless samples of the branches from states 0 and 1
  // They and the reader B squares are registered like the configuration, so
  // that no path from a configuration register to the branch metrics holds
  // a square of a sum.
  for (genvar q = 0; q < 2; q++) begin : g_source
    for (genvar s = 0; s < STATES; s++) begin : g_destination
      noiseless_t  noiseless_b_next;
      logic [15:0] square_b_next;

      assign noiseless_b_next = noiseless(target_b, q, s, 1);
      assign square_b_next = magnitude_square(magnitude_of(10'(noiseless_b_next)));

      always_ff @(posedge clk_d4) begin
        noiseless_a[q][s] <= noiseless(target_a, q, s, 0);
        noiseless_b[q][s] <= noiseless_b_next;
        square_b[q][s] <= square_b_next[14:4];
      end
    end
  end

  // Warm-up count
  // The count stops at the warm-up length, so eight bits hold 15 units of 12.
  assign warmup_pairs = {warmup, 3'b000} + {1'b0, warmup, 2'b00};
  assign pair_index = pair_first ? 8'd0 : pair_count;
  assign emit = pair_valid & (pair_index >= warmup_pairs);

  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      pair_count <= '0;
    end else if (step & pair_valid) begin
      pair_count <= (pair_index >= warmup_pairs) ? pair_index : pair_index + 8'd1;
    end
  end

  // Part in progress
  // The part closes at the end of phase 1 after its last pair reached the
  // packer, together with the transfer of its last beat, so that the clk_d4
  // edge that launches that beat also clears status_busy.
  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      part_open <= 1'b0;
      part_closing <= 1'b0;
    end else if (step & pair_first) begin
      part_open <= 1'b1;
    end else if (part_closing & (phase == 2'd1)) begin
      part_open <= 1'b0;
      part_closing <= 1'b0;
    end else if (part_done) begin
      part_closing <= 1'b1;
    end
  end

  // Survivor of the best state
  always_comb begin
    offset_best = '0;
    gain_best = '0;
    for (int s = 0; s < STATES; s++) begin
      offset_best |= offset[s] & {8{best_now[s]}};
      gain_best |= gain[s] & {8{best_now[s]}};
    end
  end

  // Offset and gain of the part's result are taken once, as the part
  // closes, from the survivor of the best state after the part's last ACS
  // step. A part that gives no LLR closes alike. Between two closes they
  // hold the last part's result.
  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      offset_part <= '0;
      gain_part <= '0;
    end else if (part_closing & (phase == 2'd1)) begin
      offset_part <= offset_best;
      gain_part <= gain_best;
    end
  end

  // Status registers
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      status_busy <= 1'b0;
      status_offset <= '0;
      status_gain <= '0;
    end else begin
      status_busy <= part_open;
      status_offset <= offset_part;
      status_gain <= gain_part;
    end
  end

endmodule
