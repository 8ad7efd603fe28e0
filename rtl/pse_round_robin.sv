// Rotating-priority arbiter that grants one requester a cycle.
module pse_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;   // requesters after the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  assign masked     = request & above_last;
  assign candidates = (|masked) ? masked : request;
  assign grant      = enable ? (candidates & (~candidates + WIDTH'(1))) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      above_last <= '1;
    else if (|grant)
      above_last <= ~((grant << 1) - WIDTH'(1));
  end

endmodule
