// ---------------------------------------------------------------------------
// write_pipe.sv : two register stages of the formatter write bus
// ---------------------------------------------------------------------------

module write_pipe (
  input  logic         clk_wr,
  input  logic [255:0] write_bus_in,
  output logic [255:0] write_bus_out
);

  logic [255:0] north_stage;
  logic [255:0] south_stage;

  // The stages hold only data in flight, so they have no reset.
  always_ff @(posedge clk_wr) begin
    north_stage <= write_bus_in;
    south_stage <= north_stage;
  end

  assign write_bus_out = south_stage;

endmodule
