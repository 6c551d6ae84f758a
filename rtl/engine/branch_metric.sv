// ---------------------------------------------------------------------------
// branch_metric.sv : reader A branch metrics for the sixteen branches
// ---------------------------------------------------------------------------

module branch_metric
  import engine_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     step,
  input  sample_t                                  sample_a,
  input  prior_t                                   prior_a,
  input  prior_t                                   prior_b,
  input  logic                                     tail,
  input  noiseless_t [1:0][STATES-1:0]             noiseless_a,
  input  noiseless_square_t [1:0][STATES-1:0]      square_b,
  output branch_t [STATES-1:0][STATES-1:0]         metric
);

  // The reader A fields wait four steps, so that the metrics of a pair are
  // registered in the step before its ACS step.
  localparam int DELAY = 4;

  sample_t [DELAY-1:0]                  sample_a_delay;
  prior_t [DELAY-1:0]                   prior_a_delay;
  prior_t [DELAY-1:0]                   prior_b_delay;
  logic [DELAY-1:0]                     tail_delay;
  sample_t                              sample_now;
  logic [3:0]                           prior_a_zero_cost;
  logic [3:0]                           prior_a_one_cost;
  logic [3:0]                           prior_b_zero_cost;
  logic [3:0]                           prior_b_one_cost;
  logic [STATES-1:0][6:0]               prior_cost;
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

  assign sample_now = sample_a_delay[DELAY-1];

  // Prior cost of each bit value
  assign prior_a_zero_cost = prior_a_delay[DELAY-1][3] ? 4'd0 : 4'(prior_a_delay[DELAY-1]);
  assign prior_a_one_cost = prior_a_delay[DELAY-1][3] ? 4'(-prior_a_delay[DELAY-1]) : 4'd0;
  assign prior_b_zero_cost = prior_b_delay[DELAY-1][3] ? 4'd0 : 4'(prior_b_delay[DELAY-1]);
  assign prior_b_one_cost = prior_b_delay[DELAY-1][3] ? 4'(-prior_b_delay[DELAY-1]) : 4'd0;

  for (genvar s = 0; s < STATES; s++) begin : g_prior
    localparam logic BIT_A = track_bit(s, 0);
    localparam logic BIT_B = track_bit(s, 1);

    logic [3:0] cost_a;
    logic [3:0] cost_b;

    assign cost_a = BIT_A ? prior_a_one_cost : prior_a_zero_cost;
    assign cost_b = BIT_B ? prior_b_one_cost : prior_b_zero_cost;
    assign prior_cost[s] = {({1'b0, cost_a} + {1'b0, cost_b}), 2'b00};
  end

  // Squared errors and sum
  // The inverse of a branch has the negated noiseless samples and the same
  // reader B square, so the tables hold only the branches from q = 0 and 1.
  for (genvar q = 0; q < STATES; q++) begin : g_source
    for (genvar s = 0; s < STATES; s++) begin : g_destination
      noiseless_t        noiseless_branch;
      noiseless_square_t square_b_branch;
      logic signed [9:0] error_a;
      logic [15:0]       square_a;

      if (q < 2) begin : g_table
        assign noiseless_branch = noiseless_a[q][s];
        assign square_b_branch = square_b[q][s];
      end else begin : g_inverse
        assign noiseless_branch = -noiseless_a[3-q][3-s];
        assign square_b_branch = square_b[3-q][3-s];
      end

      assign error_a = 10'(sample_now) - 10'(noiseless_branch);
      assign square_a = magnitude_square(magnitude_of(error_a));
      assign metric_next[q][s] = 12'(square_a[15:4]) + 12'(square_b_branch) + 12'(prior_cost[s]);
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
