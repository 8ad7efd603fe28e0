// Bank arbiter: one window read a cycle among the readers, behind the fill port's writes.
module pse_bank_arbiter #(
  parameter int READERS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write_valid,
  input  logic [7:0]              write_row,
  input  logic [READERS-1:0]      request_valid,
  input  logic [READERS-1:0]      request_slot,
  input  logic [READERS-1:0][8:0] request_word,
  input  logic [READERS-1:0]      request_buffer,
  output logic [READERS-1:0]      grant,
  output logic                    bank_enable,
  output logic                    bank_write,
  output logic [3:0][7:0]         bank_row,
  output logic                    read_buffer,
  output logic [1:0]              read_rotate
);

  logic       read_slot;
  logic [8:0] read_word;
  logic [6:0] next_row;

  // GRANT
  // The fill port owns all four banks in a cycle with a page word, so no
  // reader is granted then and the page bus never waits.
  pse_round_robin #(.WIDTH(READERS)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_valid),
    .enable  (!write_valid),
    .grant   (grant)
  );

  // WINNER SELECT
  always_comb begin
    read_slot   = 1'b0;
    read_word   = '0;
    read_buffer = 1'b0;
    for (int reader = 0; reader < READERS; reader++) begin
      read_slot   = read_slot   | (grant[reader] & request_slot[reader]);
      read_word   = read_word   | ({9{grant[reader]}} & request_word[reader]);
      read_buffer = read_buffer | (grant[reader] & request_buffer[reader]);
    end
  end

  assign read_rotate = read_word[1:0];
  assign next_row    = read_word[8:2] + 7'd1;

  // BANK CONTROL
  // Banks below the window's first bank hold its words from the next row.
  assign bank_enable = write_valid || (|grant);
  assign bank_write  = write_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_valid)
        bank_row[bank] = write_row;
      else if (2'(bank) < read_word[1:0])
        bank_row[bank] = {read_slot, next_row};
      else
        bank_row[bank] = {read_slot, read_word[8:2]};
    end
  end

endmodule
