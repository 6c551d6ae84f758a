// ---------------------------------------------------------------------------
// survivor_update.sv : decision-directed offset and gain of each survivor
// ---------------------------------------------------------------------------

module survivor_update
  import engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                step,
  input  logic                                initial_load,
  input  logic [7:0]                          offset_initial,
  input  logic [7:0]                          gain_initial,
  input  logic [2:0]                          step_offset,
  input  logic [2:0]                          step_gain,
  input  logic [STATES-1:0][STATES-1:0]       select,
  input  scaled_t [STATES-1:0]                scaled,
  input  noiseless_t [1:0][STATES-1:0]       noiseless_b,
  output logic [STATES-1:0][7:0]              offset,
  output logic [STATES-1:0][7:0]              gain
);

  direction_t [STATES-1:0]              offset_direction;
  direction_t [STATES-1:0]              gain_direction;

  logic [STATES-1:0][7:0]               offset_moved;
  logic [STATES-1:0][7:0]               gain_moved;
  direction_t [STATES-1:0][STATES-1:0]  offset_direction_next;
  direction_t [STATES-1:0][STATES-1:0]  gain_direction_next;

  function automatic logic [7:0] moved(input logic [7:0] value, input direction_t direction,
                                       input logic [2:0] size);
    logic signed [9:0] result;
    if (direction == 2'sd1) begin
      result = $signed({2'b00, value}) + $signed({7'd0, size});
    end else if (direction == -2'sd1) begin
      result = $signed({2'b00, value}) - $signed({7'd0, size});
    end else begin
      result = $signed({2'b00, value});
    end
    if (result < 0) begin
      moved = 8'd0;
    end else if (result > 10'sd255) begin
      moved = 8'd255;
    end else begin
      moved = result[7:0];
    end
  endfunction

  function automatic direction_t sign_of(input logic signed [9:0] value);
    if (value > 0) begin
      sign_of = 2'sd1;
    end else if (value < 0) begin
      sign_of = -2'sd1;
    end else begin
      sign_of = 2'sd0;
    end
  endfunction

  // Pending update of each survivor
  for (genvar q = 0; q < STATES; q++) begin : g_pending
    assign offset_moved[q] = moved(offset[q], offset_direction[q], step_offset);
    assign gain_moved[q] = moved(gain[q], gain_direction[q], step_gain);
  end

  // Update direction of each branch
  // The offset moves against the error only where track B changes, and the
  // gain against the error times the sign of the noiseless sample.
  for (genvar q = 0; q < STATES; q++) begin : g_source
    for (genvar s = 0; s < STATES; s++) begin : g_destination
      localparam direction_t TRANSITION = 2'(int'(track_bit(s, 1)) - int'(track_bit(q, 1)));

      noiseless_t noiseless_branch;
      direction_t error_sign;

      if (q < 2) begin : g_table
        assign noiseless_branch = noiseless_b[q][s];
      end else begin : g_inverse
        assign noiseless_branch = -noiseless_b[3-q][3-s];
      end

      assign error_sign = sign_of(10'(scaled[q]) - 10'(noiseless_branch));
      assign offset_direction_next[q][s] = -(error_sign * TRANSITION);
      assign gain_direction_next[q][s] = -(error_sign * sign_of(10'(noiseless_branch)));
    end
  end

  // Survivor select and registers
  // The initial values stay loaded until the first update of the part is due.
  for (genvar s = 0; s < STATES; s++) begin : g_state
    direction_t [STATES-1:0] offset_direction_into;
    direction_t [STATES-1:0] gain_direction_into;
    logic [7:0]              offset_selected;
    logic [7:0]              gain_selected;
    direction_t              offset_direction_selected;
    direction_t              gain_direction_selected;

    for (genvar q = 0; q < STATES; q++) begin : g_source
      assign offset_direction_into[q] = offset_direction_next[q][s];
      assign gain_direction_into[q] = gain_direction_next[q][s];
    end

    always_comb begin
      offset_selected = '0;
      gain_selected = '0;
      offset_direction_selected = '0;
      gain_direction_selected = '0;
      for (int q = 0; q < STATES; q++) begin
        offset_selected |= offset_moved[q] & {8{select[s][q]}};
        gain_selected |= gain_moved[q] & {8{select[s][q]}};
        offset_direction_selected |= offset_direction_into[q] & {2{select[s][q]}};
        gain_direction_selected |= gain_direction_into[q] & {2{select[s][q]}};
      end
    end

    always_ff @(posedge clk) begin
      if (step) begin
        offset[s] <= initial_load ? offset_initial : offset_selected;
        gain[s] <= initial_load ? gain_initial : gain_selected;
        offset_direction[s] <= offset_direction_selected;
        gain_direction[s] <= gain_direction_selected;
      end
    end
  end

endmodule
