// Two-stage reset synchronizer for assertion and release, bypassed in test mode.
module pse_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_n;
  logic stage2_n;

  // No asynchronous clear: assertion is synchronized too, so that every
  // register of the domain and every port gate leaves service on one edge
  always_ff @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign reset_n_out = test_mode ? reset_n_in : stage2_n;

endmodule
