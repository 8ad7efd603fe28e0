// Fill port: takes page words from the page bus and writes them across the banks.
module pse_fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic         fill_slot,
  input  logic [6:0]   fill_word,
  input  logic [255:0] fill_data,
  input  logic [31:0]  fill_seq,
  input  logic         fill_bad,
  output logic         write_valid,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         page_filled,
  output logic         page_slot,
  output logic [31:0]  page_seq,
  output logic         page_bad
);

  logic         valid_q;
  logic         slot_q;
  logic [6:0]   word_q;
  logic [255:0] data_q;
  logic [31:0]  seq_q;
  logic         bad_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= fill_valid;
  end

  always_ff @(posedge clk) begin
    slot_q <= fill_slot;
    word_q <= fill_word;
    data_q <= fill_data;
    seq_q  <= fill_seq;
    bad_q  <= fill_bad;
  end

  // BANK WRITE
  assign write_valid = valid_q;
  assign write_row   = {slot_q, word_q};
  assign write_data  = data_q;

  // PAGE COMPLETE
  // Word 127 is the last word of a good page and the only word of a bad one.
  assign page_filled = valid_q && (word_q == 7'd127);
  assign page_slot   = slot_q;
  assign page_seq    = seq_q;
  assign page_bad    = bad_q;

endmodule
