// ---------------------------------------------------------------------------
// sova.sv : register-exchange soft output of both tracks
// ---------------------------------------------------------------------------

module sova
  import engine_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                                   clk,
  input  logic                                   step,
  input  logic [STATES-1:0][STATES-1:0]          select,
  input  reliability_t [STATES-1:0][STATES-1:0]  gap,
  output logic [STATES-1:0][TRACKS-1:0]          oldest_bit,
  output reliability_t [STATES-1:0][TRACKS-1:0]  oldest_reliability
);

  // Position 0 of every history is the state's own bit with reliability 31,
  // so only positions 1 to DEPTH-1 are registers.
  logic [STATES-1:0][STATES-1:0]                       decision;
  reliability_t [STATES-1:0][STATES-1:0]               difference;
  logic [STATES-1:0][TRACKS-1:0][DEPTH-1:1]            history_bit;
  reliability_t [STATES-1:0][TRACKS-1:0][DEPTH-1:1]    history_reliability;

  reliability_t [STATES-1:0][7:0]                      split_minimum;
  logic [STATES-1:0][TRACKS-1:0][DEPTH-1:1]            history_bit_next;
  reliability_t [STATES-1:0][TRACKS-1:0][DEPTH-1:1]    history_reliability_next;

  function automatic reliability_t minimum(input reliability_t u, input reliability_t v);
    minimum = (u < v) ? u : v;
  endfunction

  // Decisions one step behind ACS
  always_ff @(posedge clk) begin
    if (step) begin
      decision <= select;
      difference <= gap;
    end
  end

  // Competitor distance for each split of the four predecessors
  // A split puts state 0 and every state q whose pattern bit q-1 is 0 on one
  // side. The winner's gap is zero, so the OR of the two side minima is the
  // smallest gap on the side opposite the winner.
  always_comb begin
    reliability_t [15:0] subset_minimum;
    logic [3:0] side;
    int lowest;
    for (int s = 0; s < STATES; s++) begin
      subset_minimum[0] = RELIABILITY_MAX;
      for (int mask = 1; mask < 16; mask++) begin
        lowest = 0;
        for (int q = STATES - 1; q >= 0; q--) begin
          if (mask[q]) begin
            lowest = q;
          end
        end
        subset_minimum[mask] = minimum(subset_minimum[mask & ~(1 << lowest)], difference[s][lowest]);
      end
      for (int pattern = 0; pattern < 8; pattern++) begin
        side = 4'(pattern << 1);
        split_minimum[s][pattern] = subset_minimum[side] | subset_minimum[~side];
      end
    end
  end

  // Register exchange
  always_comb begin
    logic [STATES-1:0] previous_bit;
    reliability_t [STATES-1:0] previous_reliability;
    logic [2:0] pattern;
    logic winner_bit;
    reliability_t winner_reliability;
    for (int track = 0; track < TRACKS; track++) begin
      for (int j = 1; j < DEPTH; j++) begin
        for (int q = 0; q < STATES; q++) begin
          if (j == 1) begin
            previous_bit[q] = track_bit(q, track);
            previous_reliability[q] = RELIABILITY_MAX;
          end else begin
            previous_bit[q] = history_bit[q][track][j-1];
            previous_reliability[q] = history_reliability[q][track][j-1];
          end
        end
        pattern = previous_bit[3:1] ^ {3{previous_bit[0]}};
        for (int s = 0; s < STATES; s++) begin
          winner_bit = 1'b0;
          winner_reliability = '0;
          for (int q = 0; q < STATES; q++) begin
            if (decision[s][q]) begin
              winner_bit |= previous_bit[q];
              winner_reliability |= previous_reliability[q];
            end
          end
          history_bit_next[s][track][j] = winner_bit;
          history_reliability_next[s][track][j] = minimum(winner_reliability, split_minimum[s][pattern]);
        end
      end
    end
  end

  // History registers
  always_ff @(posedge clk) begin
    if (step) begin
      history_bit <= history_bit_next;
      history_reliability <= history_reliability_next;
    end
  end

  // Oldest position
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int track = 0; track < TRACKS; track++) begin
        oldest_bit[s][track] = history_bit[s][track][DEPTH-1];
        oldest_reliability[s][track] = history_reliability[s][track][DEPTH-1];
      end
    end
  end

endmodule
