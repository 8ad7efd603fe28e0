// AXI clock: the core clock gated by the registered phase enable from the SoC.
module pse_clock_divider (
  input  logic clk,
  input  logic axi_clken,
  input  logic test_mode,
  output logic axi_clk
);

  logic enable_q;

  // No reset, so that axi_clk keeps running through either reset
  always_ff @(posedge clk)
    enable_q <= axi_clken;

  pse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
