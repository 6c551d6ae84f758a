// ---------------------------------------------------------------------------
// branch_metric.sv : reader A branch metrics for the sixteen branches
// ---------------------------------------------------------------------------

module branch_metric
  import engine_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 step,
  input  sample_t                              sample_a,
  input  prior_t                               prior_a,
  input  prior_t                               prior_b,
  input  logic                                 tail,
  input  noiseless_t [1:0][STATES-1:0]         noiseless_a,
  input  noiseless_t [1:0][STATES-1:0]         noiseless_b,
  output branch_t [STATES-1:0][STATES-1:0]     metric
);

  // The reader A fields wait four steps, so that the metrics of a pair are
  // registered in the step before its ACS step.
  localparam int DELAY = 4;

  sample_t [DELAY-1:0]                  sample_a_delay;
  prior_t [DELAY-1:0]                   prior_a_delay;
  prior_t [DELAY-1:0]                   prior_b_delay;
  logic [DELAY-1:0]                     tail_delay;
  logic [STATES-1:0][6:0]               prior_cost;
  logic [1:0][STATES-1:0][10:0]         square_b;
  branch_t [STATES-1:0][STATES-1:0]     metric_next;

  // Reader A delay
  always_ff @(posedge clk) begin
    if (step) begin
      sample_a_delay <= {sample_a_delay[DELAY-2:0], sample_a};
      prior_a_delay <= {prior_a_delay[DELAY-2:0], prior_a};
      prior_b_delay <= {prior_b_delay[DELAY-2:0], prior_b};
      tail_delay <= {tail_delay[DELAY-2:0], tail};
    end
  end

  // Reader B squares, shared by each branch and its inverse
  always_comb begin
    logic [15:0] square;
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < STATES; s++) begin
        square = 16'(noiseless_b[q][s] * noiseless_b[q][s]);
        square_b[q][s] = square[14:4];
      end
    end
  end

  // Prior cost of each destination state
  always_comb begin
    prior_t prior_now_a;
    prior_t prior_now_b;
    logic [3:0] cost_a;
    logic [3:0] cost_b;
    prior_now_a = prior_a_delay[DELAY-1];
    prior_now_b = prior_b_delay[DELAY-1];
    for (int s = 0; s < STATES; s++) begin
      if (track_bit(s, 0)) begin
        cost_a = prior_now_a[3] ? 4'(-prior_now_a) : 4'd0;
      end else begin
        cost_a = prior_now_a[3] ? 4'd0 : 4'(prior_now_a);
      end
      if (track_bit(s, 1)) begin
        cost_b = prior_now_b[3] ? 4'(-prior_now_b) : 4'd0;
      end else begin
        cost_b = prior_now_b[3] ? 4'd0 : 4'(prior_now_b);
      end
      prior_cost[s] = {({1'b0, cost_a} + {1'b0, cost_b}), 2'b00};
    end
  end

  // Squared errors and sum
  always_comb begin
    logic signed [9:0] error_a;
    logic [15:0] square_a;
    logic [10:0] square_b_branch;
    for (int q = 0; q < STATES; q++) begin
      for (int s = 0; s < STATES; s++) begin
        error_a = 10'(sample_a_delay[DELAY-1]) - 10'(noiseless_entry(noiseless_a, q, s));
        square_a = 16'(error_a * error_a);
        square_b_branch = (q < 2) ? square_b[q][s] : square_b[3-q][3-s];
        metric_next[q][s] = 12'(square_a[15:4]) + 12'(square_b_branch) + 12'(prior_cost[s]);
      end
    end
  end

  // Branch metric register
  // Tail steps have no branch metric.
  always_ff @(posedge clk) begin
    if (step) begin
      metric <= tail_delay[DELAY-1] ? '0 : metric_next;
    end
  end

endmodule
