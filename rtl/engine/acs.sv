// ---------------------------------------------------------------------------
// acs.sv : four-state add-compare-select with modulo metrics
// ---------------------------------------------------------------------------

module acs
  import engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  step,
  input  logic                                  hold,
  input  logic                                  start,
  input  logic                                  tail,
  input  branch_t [STATES-1:0][STATES-1:0]      branch,
  input  square_t [STATES-1:0]                  square,
  input  product_t [STATES-1:0][3:0]            products,
  input  scaled_t [STATES-1:0]                  scaled_next,
  output logic [STATES-1:0][STATES-1:0]         select,
  output reliability_t [STATES-1:0][STATES-1:0] gap,
  output metric_t [STATES-1:0]                  metric,
  output scaled_t [STATES-1:0]                  scaled
);

  // Carried reader B terms of each state's survivor
  // The square and the postcursor products, whose signs follow the state's own
  // bits, are added to the metric before the select, so total holds the metric
  // plus that constant. sum and difference hold the cursor products, whose
  // signs follow the destination of the branch.
  metric_t [STATES-1:0]                 total;
  carry_t [STATES-1:0]                  carry_sum;
  carry_t [STATES-1:0]                  carry_difference;

  metric_t [STATES-1:0][STATES-1:0]     candidate;
  metric_t [STATES-1:0][STATES-1:0]     total_next;
  metric_t [STATES-1:0]                 square_next;
  metric_t [STATES-1:0]                 postcursor_next;
  metric_t [STATES-1:0]                 cross_postcursor_next;
  carry_t [STATES-1:0]                  sum_next;
  carry_t [STATES-1:0]                  difference_next;

  function automatic metric_t extend(input carry_t value);
    extend = {{5{value[10]}}, value};
  endfunction

  function automatic reliability_t saturate(input metric_t value);
    saturate = (value[15:7] != '0) ? RELIABILITY_MAX : value[6:2];
  endfunction

  // Saturated quarter of the negated value
  // Only a value within 127 below zero leaves the saturation, so the
  // negation is needed on the low seven bits alone.
  function automatic reliability_t saturate_negated(input metric_t value);
    logic [6:0] low_negated;
    low_negated = -value[6:0];
    if (value == '0) begin
      saturate_negated = '0;
    end else if ((value[15:7] == '1) && (value[6:0] != '0)) begin
      saturate_negated = low_negated[6:2];
    end else begin
      saturate_negated = RELIABILITY_MAX;
    end
  endfunction

  // Fold of the next step's reader B terms
  // A tail step has no branch metric, so its terms are zero.
  for (genvar q = 0; q < STATES; q++) begin : g_fold
    product_t cursor;
    product_t cross_cursor;

    assign cursor = tail ? '0 : products[q][CURSOR];
    assign cross_cursor = tail ? '0 : products[q][CROSS_CURSOR];
    assign sum_next[q] = 11'(cursor) + 11'(cross_cursor);
    assign difference_next[q] = 11'(cursor) - 11'(cross_cursor);
    assign square_next[q] = tail ? '0 : 16'(square[q]);
    assign postcursor_next[q] = tail ? '0 : 16'(products[q][POSTCURSOR]);
    assign cross_postcursor_next[q] = tail ? '0 : 16'(products[q][CROSS_POSTCURSOR]);
  end

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic [STATES-1:0][STATES-1:0]    lower;
    metric_t [STATES-1:0][STATES-1:0] distance;
    metric_t                          metric_selected;
    metric_t                          total_selected;
    carry_t                           sum_selected;
    carry_t                           difference_selected;
    scaled_t                          scaled_selected;

    // Candidates
    // The cursor terms enter with the sign of the destination's bits.
    for (genvar q = 0; q < STATES; q++) begin : g_candidate
      metric_t start_or_candidate;

      if (s == 0) begin : g_plus_sum
        assign candidate[s][q] = total[q] + metric_t'(branch[q][s]) + extend(carry_sum[q]);
      end else if (s == 1) begin : g_minus_difference
        assign candidate[s][q] = total[q] + metric_t'(branch[q][s]) - extend(carry_difference[q]);
      end else if (s == 2) begin : g_plus_difference
        assign candidate[s][q] = total[q] + metric_t'(branch[q][s]) + extend(carry_difference[q]);
      end else begin : g_minus_sum
        assign candidate[s][q] = total[q] + metric_t'(branch[q][s]) - extend(carry_sum[q]);
      end

      // Next metric plus the next constant
      // Every state starts a part with metric zero, and the postcursor
      // terms of the next step enter with the sign of this state's bits.
      assign start_or_candidate = start ? '0 : candidate[s][q];

      if (s == 0) begin : g_plus_plus
        assign total_next[s][q] = start_or_candidate + square_next[q] + postcursor_next[q]
                                + cross_postcursor_next[q];
      end else if (s == 1) begin : g_minus_plus
        assign total_next[s][q] = start_or_candidate + square_next[q] - postcursor_next[q]
                                + cross_postcursor_next[q];
      end else if (s == 2) begin : g_plus_minus
        assign total_next[s][q] = start_or_candidate + square_next[q] + postcursor_next[q]
                                - cross_postcursor_next[q];
      end else begin : g_minus_minus
        assign total_next[s][q] = start_or_candidate + square_next[q] - postcursor_next[q]
                                - cross_postcursor_next[q];
      end
    end

    // Compare
    // Every pair is subtracted in parallel, and the sign of each difference
    // gives its order.
    for (genvar j = 0; j < STATES; j++) begin : g_pair
      for (genvar i = 0; i < STATES; i++) begin : g_against
        if (i < j) begin : g_ordered
          assign distance[j][i] = candidate[s][j] - candidate[s][i];
          assign lower[j][i] = distance[j][i][15] & ~hold;
        end else begin : g_unused
          assign distance[j][i] = '0;
          assign lower[j][i] = 1'b0;
        end
      end
    end

    // One-hot select, ties to the lowest index
    // Before ACS step 0 of a part every state takes state 0. All survivors
    // then carry the same initial values, and the select stays one-hot even
    // when the metrics after a reset order no two candidates consistently.
    assign select[s][0] = ~lower[1][0] & ~lower[2][0] & ~lower[3][0];
    assign select[s][1] = lower[1][0] & ~lower[2][1] & ~lower[3][1];
    assign select[s][2] = lower[2][0] & lower[2][1] & ~lower[3][2];
    assign select[s][3] = lower[3][0] & lower[3][1] & lower[3][2];

    // Gaps to the winner, zero for the winner itself
    for (genvar q = 0; q < STATES; q++) begin : g_gap
      reliability_t [STATES-1:0] gap_over;

      for (genvar p = 0; p < STATES; p++) begin : g_winner
        if (q > p) begin : g_above
          assign gap_over[p] = saturate(distance[q][p]) & {5{select[s][p]}};
        end else if (q < p) begin : g_below
          assign gap_over[p] = saturate_negated(distance[p][q]) & {5{select[s][p]}};
        end else begin : g_same
          assign gap_over[p] = '0;
        end
      end

      assign gap[s][q] = gap_over[0] | gap_over[1] | gap_over[2] | gap_over[3];
    end

    // Survivor select
    always_comb begin
      metric_selected = '0;
      total_selected = '0;
      sum_selected = '0;
      difference_selected = '0;
      scaled_selected = '0;
      for (int q = 0; q < STATES; q++) begin
        metric_selected |= candidate[s][q] & {16{select[s][q]}};
        total_selected |= total_next[s][q] & {16{select[s][q]}};
        sum_selected |= sum_next[q] & {11{select[s][q]}};
        difference_selected |= difference_next[q] & {11{select[s][q]}};
        scaled_selected |= scaled_next[q] & {7{select[s][q]}};
      end
    end

    // State registers
    always_ff @(posedge clk) begin
      if (step) begin
        metric[s] <= start ? '0 : metric_selected;
        total[s] <= total_selected;
        carry_sum[s] <= sum_selected;
        carry_difference[s] <= difference_selected;
        scaled[s] <= scaled_selected;
      end
    end
  end

endmodule
