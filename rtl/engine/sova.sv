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

  // Lowest member of a set of states
  function automatic int lowest_member(input int members);
    lowest_member = 0;
    for (int q = STATES - 1; q >= 0; q--) begin
      if (members[q]) begin
        lowest_member = q;
      end
    end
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
  for (genvar s = 0; s < STATES; s++) begin : g_split
    reliability_t [15:0] subset_minimum;

    assign subset_minimum[0] = RELIABILITY_MAX;

    for (genvar members = 1; members < 16; members++) begin : g_subset
      localparam int LOWEST = lowest_member(members);
      localparam int REST = members & ~(1 << LOWEST);

      assign subset_minimum[members] = minimum(subset_minimum[REST], difference[s][LOWEST]);
    end

    for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
      localparam int SIDE = (pattern << 1) & 15;
      localparam int OTHER_SIDE = ~SIDE & 15;

      assign split_minimum[s][pattern] = subset_minimum[SIDE] | subset_minimum[OTHER_SIDE];
    end
  end

  // Register exchange
  // Position 1 takes the predecessors' own bits with reliability 31.
  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    for (genvar j = 1; j < DEPTH; j++) begin : g_position
      logic [STATES-1:0]         previous_bit;
      reliability_t [STATES-1:0] previous_reliability;
      logic [2:0]                pattern;
      logic [7:0]                pattern_hot;

      for (genvar q = 0; q < STATES; q++) begin : g_previous
        if (j == 1) begin : g_own
          assign previous_bit[q] = track_bit(q, track);
          assign previous_reliability[q] = RELIABILITY_MAX;
        end else begin : g_history
          assign previous_bit[q] = history_bit[q][track][j-1];
          assign previous_reliability[q] = history_reliability[q][track][j-1];
        end
      end

      assign pattern = previous_bit[3:1] ^ {3{previous_bit[0]}};

      // The pattern is decoded once for the four states, which then select
      // their split by AND-OR.
      for (genvar p = 0; p < 8; p++) begin : g_hot
        assign pattern_hot[p] = (pattern == 3'(p));
      end

      for (genvar s = 0; s < STATES; s++) begin : g_state
        logic         winner_bit;
        reliability_t winner_reliability;
        reliability_t competitor;

        always_comb begin
          competitor = '0;
          for (int p = 0; p < 8; p++) begin
            competitor |= split_minimum[s][p] & {5{pattern_hot[p]}};
          end
        end

        always_comb begin
          winner_bit = 1'b0;
          winner_reliability = '0;
          for (int q = 0; q < STATES; q++) begin
            winner_bit |= previous_bit[q] & decision[s][q];
            winner_reliability |= previous_reliability[q] & {5{decision[s][q]}};
          end
        end

        assign history_bit_next[s][track][j] = winner_bit;
        assign history_reliability_next[s][track][j] = minimum(winner_reliability, competitor);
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
  for (genvar s = 0; s < STATES; s++) begin : g_oldest
    for (genvar track = 0; track < TRACKS; track++) begin : g_track
      assign oldest_bit[s][track] = history_bit[s][track][DEPTH-1];
      assign oldest_reliability[s][track] = history_reliability[s][track][DEPTH-1];
    end
  end

endmodule
