// Compare result of one field from its equal and less-than terms and its op code.
module eco_field_decode (
  input  wire       equal,
  input  wire       less,
  input  wire [2:0] op_n,    // op code, inverted as the registers' QN give it
  output reg        result
);

  wire [2:0] op = ~op_n;

  always @* begin
    case (op)
      3'd0:    result = 1'b1;
      3'd1:    result = equal;
      3'd2:    result = !equal;
      3'd3:    result = less;
      3'd4:    result = less || equal;
      3'd5:    result = !less && !equal;
      3'd6:    result = !less;
      default: result = 1'b0;
    endcase
  end

endmodule
