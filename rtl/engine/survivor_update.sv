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
  logic [STATES-1:0][7:0]               offset_selected;
  logic [STATES-1:0][7:0]               gain_selected;
  direction_t [STATES-1:0]              offset_direction_selected;
  direction_t [STATES-1:0]              gain_direction_selected;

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
  always_comb begin
    for (int q = 0; q < STATES; q++) begin
      offset_moved[q] = moved(offset[q], offset_direction[q], step_offset);
      gain_moved[q] = moved(gain[q], gain_direction[q], step_gain);
    end
  end

  // Update direction of each branch
  // The offset moves against the error only where track B changes, and the
  // gain against the error times the sign of the noiseless sample.
  always_comb begin
    direction_t error_sign;
    direction_t transition;
    noiseless_t noiseless_branch;
    for (int q = 0; q < STATES; q++) begin
      for (int s = 0; s < STATES; s++) begin
        noiseless_branch = noiseless_entry(noiseless_b, q, s);
        error_sign = sign_of(10'(scaled[q]) - 10'(noiseless_branch));
        transition = 2'(int'(track_bit(s, 1)) - int'(track_bit(q, 1)));
        offset_direction_next[q][s] = -(error_sign * transition);
        gain_direction_next[q][s] = -(error_sign * sign_of(10'(noiseless_branch)));
      end
    end
  end

  // Survivor select
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      offset_selected[s] = '0;
      gain_selected[s] = '0;
      offset_direction_selected[s] = '0;
      gain_direction_selected[s] = '0;
      for (int q = 0; q < STATES; q++) begin
        if (select[s][q]) begin
          offset_selected[s] |= offset_moved[q];
          gain_selected[s] |= gain_moved[q];
          offset_direction_selected[s] |= offset_direction_next[q][s];
          gain_direction_selected[s] |= gain_direction_next[q][s];
        end
      end
    end
  end

  // Survivor registers
  // The initial values stay loaded until the first update of the part is due.
  always_ff @(posedge clk) begin
    if (step) begin
      for (int s = 0; s < STATES; s++) begin
        offset[s] <= initial_load ? offset_initial : offset_selected[s];
        gain[s] <= initial_load ? gain_initial : gain_selected[s];
      end
      offset_direction <= offset_direction_selected;
      gain_direction <= gain_direction_selected;
    end
  end

endmodule
