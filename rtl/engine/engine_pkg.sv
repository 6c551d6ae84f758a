// ---------------------------------------------------------------------------
// engine_pkg.sv : engine datapath types and trellis helpers
// ---------------------------------------------------------------------------

package engine_pkg;

  localparam int STATES = 4;
  localparam int TRACKS = 2;

  // Value types
  typedef logic signed [5:0]  sample_t;
  typedef logic signed [5:0]  target_t;
  typedef logic signed [3:0]  prior_t;
  typedef logic signed [8:0]  noiseless_t;
  typedef logic [10:0]        noiseless_square_t;
  typedef logic [11:0]        branch_t;
  typedef logic signed [7:0]  interpolated_t;
  typedef logic signed [6:0]  scaled_t;
  typedef logic [8:0]         square_t;
  typedef logic signed [9:0]  product_t;
  typedef logic signed [10:0] carry_t;
  typedef logic [15:0]        metric_t;
  typedef logic [4:0]         reliability_t;
  typedef logic signed [1:0]  direction_t;

  localparam reliability_t RELIABILITY_MAX = 5'd31;

  // Product index in a target group
  localparam int CURSOR = 0;
  localparam int POSTCURSOR = 1;
  localparam int CROSS_CURSOR = 2;
  localparam int CROSS_POSTCURSOR = 3;

  // State bits
  function automatic logic track_bit(input int state, input int track);
    track_bit = (track == 0) ? state[1] : state[0];
  endfunction

  // Target times x(bit)
  function automatic noiseless_t signed_target(input target_t target, input logic level_bit);
    signed_target = level_bit ? noiseless_t'(target) : -noiseless_t'(target);
  endfunction

  // Noiseless sample of branch from q to s
  // Group order is cursor, postcursor, cross cursor, cross postcursor, and
  // cross means the other track's bits.
  function automatic noiseless_t noiseless(input target_t [3:0] targets, input int q, input int s,
                                           input int track);
    noiseless = signed_target(targets[CURSOR], track_bit(s, track))
              + signed_target(targets[POSTCURSOR], track_bit(q, track))
              + signed_target(targets[CROSS_CURSOR], track_bit(s, 1 - track))
              + signed_target(targets[CROSS_POSTCURSOR], track_bit(q, 1 - track));
  endfunction

  // Square of an 8-bit magnitude
  // Each cross product is added once at twice its weight, so the adder tree
  // takes 36 partial products where a multiplier takes 64.
  function automatic logic [15:0] magnitude_square(input logic [7:0] magnitude);
    logic [15:0] row;
    magnitude_square = '0;
    for (int i = 0; i < 8; i++) begin
      row = (16'(magnitude) >> (i + 1)) & {16{magnitude[i]}};
      magnitude_square = magnitude_square + (16'(magnitude[i]) << (2 * i)) + (row << (2 * i + 2));
    end
  endfunction

  // Magnitude of a two's complement value, at most 8 bits wide
  function automatic logic [7:0] magnitude_of(input logic signed [9:0] value);
    logic signed [9:0] positive;
    positive = value[9] ? -value : value;
    magnitude_of = positive[7:0];
  endfunction

  // Modulo metric order
  function automatic logic metric_lower(input metric_t u, input metric_t v);
    metric_t difference;
    difference = u - v;
    metric_lower = difference[15];
  endfunction

  // Lowest index among the smallest of four metrics, one-hot
  function automatic logic [STATES-1:0] smallest_of_four(input metric_t [STATES-1:0] values);
    logic lower_10;
    logic lower_20;
    logic lower_30;
    logic lower_21;
    logic lower_31;
    logic lower_32;
    lower_10 = metric_lower(values[1], values[0]);
    lower_20 = metric_lower(values[2], values[0]);
    lower_30 = metric_lower(values[3], values[0]);
    lower_21 = metric_lower(values[2], values[1]);
    lower_31 = metric_lower(values[3], values[1]);
    lower_32 = metric_lower(values[3], values[2]);
    smallest_of_four[0] = ~lower_10 & ~lower_20 & ~lower_30;
    smallest_of_four[1] = lower_10 & ~lower_21 & ~lower_31;
    smallest_of_four[2] = lower_20 & lower_21 & ~lower_32;
    smallest_of_four[3] = lower_30 & lower_31 & lower_32;
  endfunction

endpackage
