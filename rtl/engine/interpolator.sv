// ---------------------------------------------------------------------------
// interpolator.sv : reader B interpolation and scaling of one survivor
// ---------------------------------------------------------------------------

module interpolator
  import engine_pkg::*;
  import interp_coeff_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic                          clk,
  input  logic                          step,
  input  sample_t [TAPS-1:0]            window,
  input  logic [7:0]                    offset,
  input  logic [STATES-1:0]             select,
  input  interpolated_t [STATES-1:0]    interpolated_all,
  input  logic [STATES-1:0][7:0]        gain_all,
  input  scaled_t [STATES-1:0]          scaled_all,
  input  target_t [3:0]                 target_b,
  output interpolated_t                 interpolated_next,
  output scaled_t                       scaled_next,
  output scaled_t                       scaled,
  output square_t                       square,
  output product_t [3:0]                products
);

  interpolated_t         interpolated;
  logic [7:0]            carried_gain;
  interpolated_t         interpolated_selected;
  logic [7:0]            gain_selected;
  scaled_t               scaled_selected;
  logic [15:0]           square_full;
  logic [TAPS-1:0][15:0] tap_product;
  target_t [3:0]         target_q;

  // Signed width of the coefficients of one tap over all phases
  function automatic int coefficient_width(input int index);
    int low;
    int high;
    int value;
    low = 0;
    high = 0;
    for (int phase = 0; phase < 16; phase++) begin
      value = int'(interp_coeff(TAPS, 4'(phase), index));
      low = (value < low) ? value : low;
      high = (value > high) ? value : high;
    end
    coefficient_width = 1;
    for (int width = 8; width >= 1; width--) begin
      if ((low >= -(1 << (width - 1))) && (high < (1 << (width - 1)))) begin
        coefficient_width = width;
      end
    end
  endfunction

  // Taps
  // Each coefficient is only as wide as its tap's range, because the outer
  // taps of the table are small.
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    localparam int WIDTH = coefficient_width(j);

    logic signed [WIDTH-1:0]  coefficient;
    logic signed [WIDTH+5:0]  product;

    assign coefficient = WIDTH'(interp_coeff(TAPS, offset[7:4], j));
    assign product = coefficient * window[j];
    assign tap_product[j] = 16'(product);
  end

  // Sum
  always_comb begin
    logic signed [15:0] sum;
    logic signed [15:0] shifted;
    sum = '0;
    for (int j = 0; j < TAPS; j++) begin
      sum = sum + tap_product[j];
    end
    shifted = sum >>> 6;
    if (shifted < -16'sd128) begin
      interpolated_next = -8'sd128;
    end else if (shifted > 16'sd127) begin
      interpolated_next = 8'sd127;
    end else begin
      interpolated_next = 8'(shifted);
    end
  end

  // Gain
  always_comb begin
    logic signed [16:0] product;
    logic signed [16:0] shifted;
    product = $signed({1'b0, carried_gain}) * 17'(interpolated);
    shifted = product >>> 6;
    if (shifted < -17'sd64) begin
      scaled_next = -7'sd64;
    end else if (shifted > 17'sd63) begin
      scaled_next = 7'sd63;
    end else begin
      scaled_next = 7'(shifted);
    end
  end

  // Square and products
  assign square_full = magnitude_square(magnitude_of(10'(scaled)));
  assign square = square_full[12:4];

  // The reader B targets come from the configuration registers on clk_d4,
  // which reach every survivor's products. Each survivor takes its own copy
  // on its clock, so that the products start from a register of the same
  // branch beside them. The cfg ports hold from two clk_d4 edges before a
  // part's first beat until status_busy falls (interface, section 4), so
  // target_b holds from one edge before it. The copy takes target_b on every
  // edge of the survivor's clock, and so at latest on the edge that takes the
  // part's first scaled value: every product uses the running part's targets.
  always_ff @(posedge clk) begin
    target_q <= target_b;
  end

  for (genvar n = 0; n < 4; n++) begin : g_product
    logic signed [12:0] product;

    assign product = scaled * target_q[n];
    assign products[n] = 10'(product >>> 3);
  end

  // Survivor select
  always_comb begin
    interpolated_selected = '0;
    gain_selected = '0;
    scaled_selected = '0;
    for (int q = 0; q < STATES; q++) begin
      if (select[q]) begin
        interpolated_selected |= interpolated_all[q];
        gain_selected |= gain_all[q];
        scaled_selected |= scaled_all[q];
      end
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (step) begin
      interpolated <= interpolated_selected;
      carried_gain <= gain_selected;
      scaled <= scaled_selected;
    end
  end

endmodule
