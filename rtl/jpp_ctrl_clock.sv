// Control clock: the core clock passed in every other cycle
module jpp_ctrl_clock (
  input  logic clk,
  input  logic ctrl_clk_en,
  input  logic scan_en,
  output logic ctrl_clk
);

  // No software enable and no reset term reach this gate, so ctrl_clk never
  // runs faster than the 1.875 ns that the constraints time it at.
  jpp_clock_gate u_gate (
    .clk(clk),
    .enable(ctrl_clk_en),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

endmodule
