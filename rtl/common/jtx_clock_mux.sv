// ============================================================================
// jtx_clock_mux.sv
// Test clock select at a clock root
// ============================================================================

module jtx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Built from kit cells so that the flow and the SDC find the select by name
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
