// ---------------------------------------------------------------------------
// clock_mux.sv : test clock mux from ASAP7 kit cells
// ---------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (select_test),
    .Y (select_n)
  );

  // Generated clocks are defined on u_mux/Y, so keep this instance name.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
