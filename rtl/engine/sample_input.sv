// ---------------------------------------------------------------------------
// sample_input.sv : two-pair beat register and one-pair issue
// ---------------------------------------------------------------------------

module sample_input #(
  parameter int TAIL_STEPS = 24
) (
  input  logic        clk_d2,
  input  logic        reset_d2,
  input  logic        clk_ch,
  input  logic        reset_ch,
  input  logic [1:0]  phase,
  input  logic        sample_valid,
  input  logic [39:0] sample_data,
  input  logic        sample_start,
  input  logic        sample_end,
  output logic        step,
  output logic        pair_valid,
  output logic [19:0] pair_data,
  output logic        pair_first,
  output logic        pair_last,
  output logic        tail,
  output logic        tail_last
);

  // Tail counter width
  function automatic int count_width(input int value);
    count_width = 1;
    for (int i = 1; i < 31; i++) begin
      if ((1 << i) <= value) begin
        count_width = i + 1;
      end
    end
  endfunction

  localparam int TAIL_WIDTH = count_width(TAIL_STEPS);

  logic                  beat_valid;
  logic [39:0]           beat_data;
  logic                  beat_start;
  logic                  beat_end;
  logic                  second_pair;
  logic [19:0]           pair_selected;
  logic [TAIL_WIDTH-1:0] tail_count;

  // Port registers
  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
    end else begin
      beat_valid <= sample_valid;
      beat_start <= sample_start;
      beat_end <= sample_end;
    end
  end

  always_ff @(posedge clk_d2) begin
    beat_data <= sample_data;
  end

  // Pair issue, older pair in the even phases, none during the tail
  assign second_pair = phase[0];
  assign pair_valid = beat_valid & ~tail;
  assign pair_first = pair_valid & ~second_pair & beat_start;
  assign pair_last = pair_valid & second_pair & beat_end;

  assign pair_selected = second_pair ? beat_data[39:20] : beat_data[19:0];
  assign pair_data = pair_valid ? pair_selected : '0;

  // Tail steps
  always_ff @(posedge clk_ch) begin
    if (reset_ch) begin
      tail_count <= '0;
    end else if (pair_last) begin
      tail_count <= TAIL_WIDTH'(TAIL_STEPS);
    end else if (tail) begin
      tail_count <= tail_count - 1'b1;
    end
  end

  assign tail = tail_count != '0;
  assign tail_last = tail_count == TAIL_WIDTH'(1);
  assign step = pair_valid | tail;

endmodule
