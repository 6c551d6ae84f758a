// ---------------------------------------------------------------------------
// llr_output.sv : best-state LLR pairs packed into clk_d4 beats
// ---------------------------------------------------------------------------

module llr_output
  import engine_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                                   clk_ch,
  input  logic                                   reset_ch,
  input  logic                                   step,
  input  logic [1:0]                             phase,
  input  logic                                   clk_d4,
  input  logic                                   reset_d4,
  input  logic                                   emit,
  input  logic                                   last,
  input  metric_t [STATES-1:0]                   metric,
  input  logic [STATES-1:0][TRACKS-1:0]          oldest_bit,
  input  reliability_t [STATES-1:0][TRACKS-1:0]  oldest_reliability,
  output logic [STATES-1:0]                      best_now,
  output logic                                   part_done,
  output logic                                   beat_transfer,
  output logic                                   llr_valid,
  output logic [47:0]                            llr_data,
  output logic                                   llr_start,
  output logic                                   llr_end
);

  // An issued pair reaches the packer DEPTH + 7 steps later. Its flags wait
  // in a delay line of the same length.
  localparam int FLAG_DELAY = DEPTH + 7;

  logic [FLAG_DELAY-1:0]   emit_delay;
  logic [FLAG_DELAY-1:0]   last_delay;
  logic [STATES-1:0]       best;
  logic [11:0]             llr_pair;
  logic [11:0]             llr_pair_next;
  logic [1:0]              slot;
  logic [2:0][11:0]        pack;
  logic                    beat_complete;
  logic [47:0]             full_data;
  logic                    full_start;
  logic                    full_end;
  logic                    full_waiting;
  logic                    first_beat;
  logic                    transfer_edge;
  logic [47:0]             stage_data;
  logic                    stage_start;
  logic                    stage_end;
  logic                    stage_valid;

  // Flag delay
  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      emit_delay <= '0;
      last_delay <= '0;
    end else if (step) begin
      emit_delay <= {emit_delay[FLAG_DELAY-2:0], emit};
      last_delay <= {last_delay[FLAG_DELAY-2:0], last};
    end
  end

  // Best state
  assign best_now = smallest_of_four(metric);

  always_ff @(posedge clk_ch) begin
    if (step) begin
      best <= best_now;
    end
  end

  // LLR pair of the best state
  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    logic [STATES-1:0]         state_bit;
    reliability_t [STATES-1:0] state_reliability;
    logic                      best_bit;
    reliability_t              best_reliability;

    for (genvar s = 0; s < STATES; s++) begin : g_state
      assign state_bit[s] = oldest_bit[s][track];
      assign state_reliability[s] = oldest_reliability[s][track];
    end

    always_comb begin
      best_bit = 1'b0;
      best_reliability = '0;
      for (int s = 0; s < STATES; s++) begin
        best_bit |= state_bit[s] & best[s];
        best_reliability |= state_reliability[s] & {5{best[s]}};
      end
    end

    assign llr_pair_next[6*track +: 6] = best_bit ? 6'(best_reliability) : -6'(best_reliability);
  end

  always_ff @(posedge clk_ch) begin
    if (step) begin
      llr_pair <= llr_pair_next;
    end
  end

  // Packer
  assign part_done = step & last_delay[FLAG_DELAY-1];
  assign beat_complete = step & emit_delay[FLAG_DELAY-1] & (slot == 2'd3);

  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      slot <= '0;
    end else if (step & emit_delay[FLAG_DELAY-1]) begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (step & emit_delay[FLAG_DELAY-1] & (slot != 2'd3)) begin
      pack[slot] <= llr_pair;
    end
  end

  // Complete beat
  always_ff @(posedge clk_ch) begin
    if (beat_complete) begin
      full_data <= {llr_pair, pack[2], pack[1], pack[0]};
      full_start <= first_beat;
      full_end <= last_delay[FLAG_DELAY-1];
    end
  end

  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      full_waiting <= 1'b0;
    end else if (beat_complete) begin
      full_waiting <= 1'b1;
    end else if (beat_transfer) begin
      full_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      first_beat <= 1'b1;
    end else if (beat_complete) begin
      first_beat <= last_delay[FLAG_DELAY-1];
    end
  end

  // Beat stage
  // The stage changes only at the end of phase 1, never on a clk_d4 edge, so
  // every clk_d4 edge takes a settled beat and each beat is taken once.
  // A beat completes at most once in four steps, so none waits past the next
  // transfer.
  assign transfer_edge = (phase == 2'd1);
  assign beat_transfer = transfer_edge & full_waiting;

  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      stage_valid <= 1'b0;
    end else if (transfer_edge) begin
      stage_valid <= full_waiting;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (beat_transfer) begin
      stage_data <= full_data;
      stage_start <= full_start;
      stage_end <= full_end;
    end
  end

  // Output registers
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      llr_valid <= 1'b0;
      llr_start <= 1'b0;
      llr_end <= 1'b0;
    end else begin
      llr_valid <= stage_valid;
      llr_start <= stage_valid & stage_start;
      llr_end <= stage_valid & stage_end;
    end
  end

  always_ff @(posedge clk_d4) begin
    llr_data <= stage_data;
  end

endmodule
