// ---------------------------------------------------------------------------
// bench_phase.sv : divided-clock edge reference from the phase outputs
// ---------------------------------------------------------------------------

module bench_phase (
  input  logic       clk_ch,
  input  logic       phase_west,
  input  logic       phase_east,
  input  logic       channel_window,
  input  logic       test_mode,
  output logic       d2_edge,
  output logic       d4_edge,
  output logic [1:0] position,
  output int         edge_count
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors;
  int checks;
  int pulses;

  initial begin
    position = 2'd0;
    edge_count = 0;
    errors = 0;
    checks = 0;
    pulses = 0;
  end

  // Position counts clk_ch edges since the last common rising edge of clk_d2
  // and clk_d4, so the edge ahead is a clk_d4 edge at 3 and a clk_d2 edge at
  // 1 or 3. Other bench modules read these flags at clk_ch edges. With
  // test_mode at 1 the divided clocks are clk_ch, so every edge is one of theirs.
  assign d4_edge = (position == 2'd3) | test_mode;
  assign d2_edge = position[0] | test_mode;

  // reference and pulse checks
  // The dividers run on through the test modes, so the count goes on alone.
  always @(posedge clk_ch) begin
    edge_count <= edge_count + 1;

    if (phase_west === 1'b1 && !test_mode) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end

    // The divider phase may change while a channel reset runs, so the pulse
    // spacing is checked only outside it. In the test modes the phase outputs
    // show scan data.
    if (!channel_window && !test_mode) begin
      checks <= checks + 1;
      if (phase_east !== phase_west) begin
        errors <= errors + 1;
        $display("BENCH ERROR %0t: phase_east %b differs from phase_west %b", $time, phase_east, phase_west);
      end
      if (phase_west !== d4_edge) begin
        errors <= errors + 1;
        $display("BENCH ERROR %0t: phase_west %b where the clk_ch cycle in four expects %b",
                 $time, phase_west, d4_edge);
      end
      if (phase_west === 1'b1) begin
        pulses <= pulses + 1;
      end
    end
  end

endmodule
