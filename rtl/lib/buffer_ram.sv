// ---------------------------------------------------------------------------
// buffer_ram.sv : 128x64 two-port buffer on one register-file macro
// ---------------------------------------------------------------------------

module buffer_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Whole words only, so every mask bit is tied high
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // Test bypass
  // Pattern generation cannot know the macro's contents, so in the test modes
  // the read data come from the write data pins.
  assign read_data = test_mode ? write_data : macro_data;

endmodule
