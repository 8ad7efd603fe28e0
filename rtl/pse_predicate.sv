// Predicate evaluator shared by the cursors: extends both fields, compares them and combines.
module pse_predicate #(
  parameter int CURSORS   = 4,
  parameter int TAG_WIDTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              combine,
  input  logic                              field_a_signed,
  input  logic [2:0]                        field_a_op,
  input  logic [63:0]                       constant_a,
  input  logic                              field_b_signed,
  input  logic [2:0]                        field_b_op,
  input  logic [63:0]                       constant_b,
  input  logic [CURSORS-1:0]                request_valid,
  input  logic [CURSORS-1:0][TAG_WIDTH-1:0] request_tag,
  input  logic [CURSORS-1:0][63:0]          request_a,
  input  logic [CURSORS-1:0][3:0]           request_a_bytes,
  input  logic [CURSORS-1:0][63:0]          request_b,
  input  logic [CURSORS-1:0][3:0]           request_b_bytes,
  input  logic [CURSORS-1:0]                request_malformed,
  input  logic [CURSORS-1:0]                request_replayed,
  output logic [CURSORS-1:0]                request_grant,
  output logic                              done_valid,
  output logic [TAG_WIDTH-1:0]              done_tag,
  output logic                              done_match,
  output logic                              done_replayed,
  output logic                              done_malformed,
  output logic [63:0]                       done_value
);

  logic                 taken;
  logic [TAG_WIDTH-1:0] taken_tag;
  logic [63:0]          taken_a;
  logic [3:0]           taken_a_bytes;
  logic [63:0]          taken_b;
  logic [3:0]           taken_b_bytes;
  logic                 taken_malformed;
  logic                 taken_replayed;

  logic                 select_valid_q;
  logic [TAG_WIDTH-1:0] select_tag_q;
  logic [63:0]          select_a_q;
  logic [3:0]           select_a_bytes_q;
  logic [63:0]          select_b_q;
  logic [3:0]           select_b_bytes_q;
  logic                 select_malformed_q;
  logic                 select_replayed_q;

  logic                 extend_valid_q;
  logic [TAG_WIDTH-1:0] extend_tag_q;
  logic [63:0]          extend_a_q;
  logic [63:0]          extend_b_q;
  logic                 extend_malformed_q;
  logic                 extend_replayed_q;

  logic result_a;
  logic result_b;

  // Little-endian value of the low bytes, sign- or zero-extended to 64 bits
  function automatic logic [63:0] extend(input logic [63:0] raw, input logic [3:0] bytes,
                                         input logic is_signed);
    logic [63:0] value;
    logic        sign;
    sign = 1'b0;
    for (int index = 1; index <= 8; index++)
      if (32'(bytes) == index)
        sign = is_signed && raw[8*index-1];
    for (int index = 0; index < 8; index++)
      value[8*index +: 8] = (32'(bytes) > index) ? raw[8*index +: 8] : {8{sign}};
    return value;
  endfunction

  function automatic logic compare(input logic [63:0] value, input logic [63:0] constant,
                                   input logic [2:0] op, input logic is_signed);
    logic equal;
    logic less;
    equal = (value == constant);
    less  = ({value[63] ^ is_signed, value[62:0]} < {constant[63] ^ is_signed, constant[62:0]});
    case (op)
      3'd0:    return 1'b1;
      3'd1:    return equal;
      3'd2:    return !equal;
      3'd3:    return less;
      3'd4:    return less || equal;
      3'd5:    return !less && !equal;
      3'd6:    return !less;
      default: return 1'b0;
    endcase
  endfunction

  // CURSOR SELECT
  pse_round_robin #(.WIDTH(CURSORS)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_valid),
    .enable  (1'b1),
    .grant   (request_grant)
  );

  always_comb begin
    taken           = |request_grant;
    taken_tag       = '0;
    taken_a         = '0;
    taken_a_bytes   = '0;
    taken_b         = '0;
    taken_b_bytes   = '0;
    taken_malformed = 1'b0;
    taken_replayed  = 1'b0;
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      taken_tag       = taken_tag       | ({TAG_WIDTH{request_grant[cursor]}} & request_tag[cursor]);
      taken_a         = taken_a         | ({64{request_grant[cursor]}} & request_a[cursor]);
      taken_a_bytes   = taken_a_bytes   | ({4{request_grant[cursor]}}  & request_a_bytes[cursor]);
      taken_b         = taken_b         | ({64{request_grant[cursor]}} & request_b[cursor]);
      taken_b_bytes   = taken_b_bytes   | ({4{request_grant[cursor]}}  & request_b_bytes[cursor]);
      taken_malformed = taken_malformed | (request_grant[cursor] & request_malformed[cursor]);
      taken_replayed  = taken_replayed  | (request_grant[cursor] & request_replayed[cursor]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= taken;
  end

  always_ff @(posedge clk) begin
    select_tag_q       <= taken_tag;
    select_a_q         <= taken_a;
    select_a_bytes_q   <= taken_a_bytes;
    select_b_q         <= taken_b;
    select_b_bytes_q   <= taken_b_bytes;
    select_malformed_q <= taken_malformed;
    select_replayed_q  <= taken_replayed;
  end

  // EXTEND
  always_ff @(posedge clk) begin
    if (!rst_n)
      extend_valid_q <= 1'b0;
    else
      extend_valid_q <= select_valid_q;
  end

  always_ff @(posedge clk) begin
    extend_tag_q       <= select_tag_q;
    extend_a_q         <= extend(select_a_q, select_a_bytes_q, field_a_signed);
    extend_b_q         <= extend(select_b_q, select_b_bytes_q, field_b_signed);
    extend_malformed_q <= select_malformed_q;
    extend_replayed_q  <= select_replayed_q;
  end

  // COMPARE AND COMBINE
  assign result_a = compare(extend_a_q, constant_a, field_a_op, field_a_signed);
  assign result_b = compare(extend_b_q, constant_b, field_b_op, field_b_signed);

  assign done_valid     = extend_valid_q;
  assign done_tag       = extend_tag_q;
  assign done_match     = !extend_malformed_q && (combine ? (result_a || result_b) : (result_a && result_b));
  assign done_replayed  = extend_replayed_q;
  assign done_malformed = extend_malformed_q;
  assign done_value     = extend_a_q;

endmodule
