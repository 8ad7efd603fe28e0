// Lane copy of the active configuration, written over the cfg_ bus while the lane is empty.
module pse_lane_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [4:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  output logic             combine,
  output logic [3:0]       header_count,        // K + 1
  output logic             field_a_fixed,       // fixed field, read
  output logic             field_a_variable,    // variable field, read
  output logic [2:0]       field_a_index,
  output logic [7:0]       field_a_offset,
  output logic [3:0]       field_a_width,       // bytes, 1 to 8
  output logic [8:0]       field_a_end,
  output logic             field_a_signed,
  output logic [2:0]       field_a_op,
  output logic [63:0]      constant_a,
  output logic             field_b_fixed,
  output logic             field_b_variable,
  output logic [2:0]       field_b_index,
  output logic [7:0]       field_b_offset,
  output logic [3:0]       field_b_width,
  output logic [8:0]       field_b_end,
  output logic             field_b_signed,
  output logic [2:0]       field_b_op,
  output logic [63:0]      constant_b,
  output logic [7:0]       header_has_data,     // header j precedes field A or B data
  output logic [7:0][11:0] expected_length,
  output logic [7:0][12:0] header_position
);

  localparam int WORDS = 15;

  logic             write_q;
  logic [4:0]       addr_q;
  logic [31:0]      data_q;
  logic [WORDS-1:0] word_clk;

  logic [4:0]       schema_q;
  logic [18:0]      field_a_q;
  logic [31:0]      constant_a_low_q;
  logic [31:0]      constant_a_high_q;
  logic [18:0]      field_b_q;
  logic [31:0]      constant_b_low_q;
  logic [31:0]      constant_b_high_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    data_q <= cfg_data;
  end

  // WORD CLOCK GATES
  // Gate n serves address n up to 6 and address n + 1 from 7 on (8 + j for header j).
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q && (addr_q == 5'(word < 7 ? word : word + 1))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  // CONFIGURATION WORDS
  always_ff @(posedge word_clk[0])
    schema_q <= data_q[12:8];

  always_ff @(posedge word_clk[1])
    field_a_q <= data_q[18:0];

  always_ff @(posedge word_clk[2])
    constant_a_low_q <= data_q;

  always_ff @(posedge word_clk[3])
    constant_a_high_q <= data_q;

  always_ff @(posedge word_clk[4])
    field_b_q <= data_q[18:0];

  always_ff @(posedge word_clk[5])
    constant_b_low_q <= data_q;

  always_ff @(posedge word_clk[6])
    constant_b_high_q <= data_q;

  for (genvar header = 0; header < 8; header++) begin : g_header
    logic [11:0] length_q;
    logic [12:0] position_q;

    always_ff @(posedge word_clk[7 + header]) begin
      length_q   <= data_q[11:0];
      position_q <= data_q[28:16];
    end

    assign expected_length[header] = length_q;
    assign header_position[header] = position_q;
  end

  // DECODE
  // Ops 0 (TRUE) and 7 (FALSE) read nothing.
  assign combine      = schema_q[0];
  assign header_count = schema_q[4:1];

  assign field_a_fixed    = !field_a_q[0] && (field_a_q[18:16] != 3'd0) && (field_a_q[18:16] != 3'd7);
  assign field_a_variable =  field_a_q[0] && (field_a_q[18:16] != 3'd0) && (field_a_q[18:16] != 3'd7);
  assign field_a_width    = {1'b0, field_a_q[3:1]} + 4'd1;
  assign field_a_index    = field_a_q[6:4];
  assign field_a_signed   = field_a_q[7];
  assign field_a_offset   = field_a_q[15:8];
  assign field_a_op       = field_a_q[18:16];
  assign field_a_end      = {1'b0, field_a_offset} + {5'd0, field_a_width};
  assign constant_a       = {constant_a_high_q, constant_a_low_q};

  assign field_b_fixed    = !field_b_q[0] && (field_b_q[18:16] != 3'd0) && (field_b_q[18:16] != 3'd7);
  assign field_b_variable =  field_b_q[0] && (field_b_q[18:16] != 3'd0) && (field_b_q[18:16] != 3'd7);
  assign field_b_width    = {1'b0, field_b_q[3:1]} + 4'd1;
  assign field_b_index    = field_b_q[6:4];
  assign field_b_signed   = field_b_q[7];
  assign field_b_offset   = field_b_q[15:8];
  assign field_b_op       = field_b_q[18:16];
  assign field_b_end      = {1'b0, field_b_offset} + {5'd0, field_b_width};
  assign constant_b       = {constant_b_high_q, constant_b_low_q};

  always_comb begin
    for (int header = 0; header < 8; header++) begin
      header_has_data[header] = (field_a_variable && (field_a_index == 3'(header)))
                             || (field_b_variable && (field_b_index == 3'(header)));
    end
  end

endmodule
