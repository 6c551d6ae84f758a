// ---------------------------------------------------------------------------
// bench_write_bus.sv : random write bus data and two-edge delay check
// ---------------------------------------------------------------------------

module bench_write_bus (
  input  logic         clk_wr,
  output logic [255:0] write_bus_in,
  input  logic [255:0] write_bus_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 20;

  int           errors;
  int           checks;
  int           edges;
  logic [255:0] input_one_edge;
  logic [255:0] input_two_edges;
  logic [31:0]  random_state;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = bench_pkg::seeded_state(seed, 41);
    errors = 0;
    checks = 0;
    edges = 0;
    input_one_edge = '0;
    input_two_edges = '0;
    write_bus_in = '0;
  end

  // The stages have no reset, so the check starts once two edges have filled them.
  always @(posedge clk_wr) begin
    if (edges >= 2) begin
      checks = checks + 1;
      if (write_bus_out !== input_two_edges) begin
        errors = errors + 1;
        if (errors <= PRINT_LIMIT) begin
          $display("BENCH ERROR %0t: write_bus_out %064h, expected %064h from two clk_wr edges earlier",
                   $time, write_bus_out, input_two_edges);
        end
      end
    end
    input_two_edges = input_one_edge;
    input_one_edge = write_bus_in;
    edges = edges + 1;
  end

  // new data at the falling edge, inside the 830 ps input budget
  always @(negedge clk_wr) begin
    for (int word = 0; word < 8; word++) begin
      random_state = bench_pkg::next_random(random_state);
      write_bus_in[32*word +: 32] = random_state;
    end
  end

endmodule
