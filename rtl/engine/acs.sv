// ---------------------------------------------------------------------------
// acs.sv : four-state add-compare-select with modulo metrics
// ---------------------------------------------------------------------------

module acs
  import engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  step,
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

  carry_t [STATES-1:0][STATES-1:0]      constant_next;
  metric_t [STATES-1:0][STATES-1:0]     total_next;
  carry_t [STATES-1:0]                  sum_next;
  carry_t [STATES-1:0]                  difference_next;
  metric_t [STATES-1:0][STATES-1:0]     candidate;
  reliability_t [STATES-1:0][STATES-1:0][STATES-1:0] gap_over;
  metric_t [STATES-1:0]                 metric_selected;
  metric_t [STATES-1:0]                 total_selected;
  carry_t [STATES-1:0]                  sum_selected;
  carry_t [STATES-1:0]                  difference_selected;
  scaled_t [STATES-1:0]                 scaled_selected;

  function automatic metric_t extend(input carry_t value);
    extend = {{5{value[10]}}, value};
  endfunction

  function automatic reliability_t saturate(input metric_t value);
    saturate = (value[15:7] != '0) ? RELIABILITY_MAX : value[6:2];
  endfunction

  // Candidates
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int q = 0; q < STATES; q++) begin
        if (s == 0) begin
          candidate[s][q] = total[q] + metric_t'(branch[q][s]) + extend(carry_sum[q]);
        end else if (s == 1) begin
          candidate[s][q] = total[q] + metric_t'(branch[q][s]) - extend(carry_difference[q]);
        end else if (s == 2) begin
          candidate[s][q] = total[q] + metric_t'(branch[q][s]) + extend(carry_difference[q]);
        end else begin
          candidate[s][q] = total[q] + metric_t'(branch[q][s]) - extend(carry_sum[q]);
        end
      end
    end
  end

  // Compare and select
  always_comb begin
    metric_t [STATES-1:0][STATES-1:0] distance;
    logic lower_10;
    logic lower_20;
    logic lower_30;
    logic lower_21;
    logic lower_31;
    logic lower_32;
    for (int s = 0; s < STATES; s++) begin
      for (int j = 0; j < STATES; j++) begin
        for (int i = 0; i < STATES; i++) begin
          distance[j][i] = '0;
        end
      end
      for (int j = 1; j < STATES; j++) begin
        for (int i = 0; i < j; i++) begin
          distance[j][i] = candidate[s][j] - candidate[s][i];
        end
      end
      lower_10 = distance[1][0][15];
      lower_20 = distance[2][0][15];
      lower_30 = distance[3][0][15];
      lower_21 = distance[2][1][15];
      lower_31 = distance[3][1][15];
      lower_32 = distance[3][2][15];
      select[s][0] = ~lower_10 & ~lower_20 & ~lower_30;
      select[s][1] = lower_10 & ~lower_21 & ~lower_31;
      select[s][2] = lower_20 & lower_21 & ~lower_32;
      select[s][3] = lower_30 & lower_31 & lower_32;

      // Candidate q against a winner p
      for (int q = 0; q < STATES; q++) begin
        for (int p = 0; p < STATES; p++) begin
          if (q > p) begin
            gap_over[s][q][p] = saturate(distance[q][p]);
          end else if (q < p) begin
            gap_over[s][q][p] = saturate(-distance[p][q]);
          end else begin
            gap_over[s][q][p] = '0;
          end
        end
      end
    end
  end

  // Gaps to the winner, zero for the winner itself
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int q = 0; q < STATES; q++) begin
        gap[s][q] = '0;
        for (int p = 0; p < STATES; p++) begin
          if (select[s][p]) begin
            gap[s][q] |= gap_over[s][q][p];
          end
        end
      end
    end
  end

  // Fold of the next step's reader B terms
  // A tail step has no branch metric, so its terms are zero.
  always_comb begin
    product_t cursor;
    product_t postcursor;
    product_t cross_cursor;
    product_t cross_postcursor;
    for (int q = 0; q < STATES; q++) begin
      cursor = products[q][CURSOR];
      postcursor = products[q][POSTCURSOR];
      cross_cursor = products[q][CROSS_CURSOR];
      cross_postcursor = products[q][CROSS_POSTCURSOR];
      sum_next[q] = tail ? '0 : 11'(cursor) + 11'(cross_cursor);
      difference_next[q] = tail ? '0 : 11'(cursor) - 11'(cross_cursor);
      for (int s = 0; s < STATES; s++) begin
        constant_next[s][q] = 11'($signed({2'b00, square[q]}));
        if (track_bit(s, 1)) begin
          constant_next[s][q] = constant_next[s][q] - 11'(postcursor);
        end else begin
          constant_next[s][q] = constant_next[s][q] + 11'(postcursor);
        end
        if (track_bit(s, 0)) begin
          constant_next[s][q] = constant_next[s][q] - 11'(cross_postcursor);
        end else begin
          constant_next[s][q] = constant_next[s][q] + 11'(cross_postcursor);
        end
        if (tail) begin
          constant_next[s][q] = '0;
        end
      end
    end
  end

  // Next metric plus the next constant, for every branch
  // Every state starts a part with metric zero.
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int q = 0; q < STATES; q++) begin
        total_next[s][q] = (start ? '0 : candidate[s][q]) + extend(constant_next[s][q]);
      end
    end
  end

  // Survivor select
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      metric_selected[s] = '0;
      total_selected[s] = '0;
      sum_selected[s] = '0;
      difference_selected[s] = '0;
      scaled_selected[s] = '0;
      for (int q = 0; q < STATES; q++) begin
        if (select[s][q]) begin
          metric_selected[s] |= candidate[s][q];
          total_selected[s] |= total_next[s][q];
          sum_selected[s] |= sum_next[q];
          difference_selected[s] |= difference_next[q];
          scaled_selected[s] |= scaled_next[q];
        end
      end
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    if (step) begin
      for (int s = 0; s < STATES; s++) begin
        metric[s] <= start ? '0 : metric_selected[s];
      end
      total <= total_selected;
      carry_sum <= sum_selected;
      carry_difference <= difference_selected;
      scaled <= scaled_selected;
    end
  end

endmodule
