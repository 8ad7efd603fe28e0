// Ingest page memory in two 256-bit banks by word parity.
module pse_ingest_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_claim,
  input  logic         write_valid,
  input  logic [1:0]   write_slot,
  input  logic [6:0]   write_word,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [6:0]   read_word,
  output logic         read_accept,
  output logic         read_data_valid,
  output logic [255:0] read_data
);

  // BANK SELECT
  // The write always wins a bank, so the ingest never waits and a read on
  // the same bank is held for one cycle. The hold follows the claim, which
  // is also raised for words that are not written.
  logic       write_bank;
  logic       read_bank;
  logic [7:0] write_row;
  logic [7:0] read_row;

  assign write_bank  = write_word[0];
  assign read_bank   = read_word[0];
  assign write_row   = {write_slot, write_word[6:1]};
  assign read_row    = {read_slot, read_word[6:1]};
  assign read_accept = read_valid & !(write_claim & (write_bank == read_bank));

  // SRAM INPUT REGISTERS
  logic [1:0]   enable_q;
  logic [1:0]   write_enable_q;
  logic [7:0]   address_q [2];
  logic [255:0] write_data_q;
  logic         read_started_q;
  logic         read_started_bank_q;
  logic         read_live_q;
  logic         read_live_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= 2'b00;
      write_enable_q <= 2'b00;
      read_started_q <= 1'b0;
      read_live_q    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b]       <= (write_valid & (write_bank == 1'(b))) | (read_accept & (read_bank == 1'(b)));
        write_enable_q[b] <= write_valid & (write_bank == 1'(b));
      end
      read_started_q <= read_accept;
      read_live_q    <= read_started_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      address_q[b] <= (write_valid & (write_bank == 1'(b))) ? write_row : read_row;
    write_data_q        <= write_data;
    read_started_bank_q <= read_bank;
    read_live_bank_q    <= read_started_bank_q;
  end

  // BANKS
  logic [127:0] bank0_low_data;
  logic [127:0] bank0_high_data;
  logic [127:0] bank1_low_data;
  logic [127:0] bank1_high_data;

  pse_sram_256x128 u_bank0_low (
    .clk   (clk),
    .ce    (enable_q[0]),
    .we    (write_enable_q[0]),
    .addr  (address_q[0]),
    .wdata (write_data_q[127:0]),
    .rdata (bank0_low_data)
  );

  pse_sram_256x128 u_bank0_high (
    .clk   (clk),
    .ce    (enable_q[0]),
    .we    (write_enable_q[0]),
    .addr  (address_q[0]),
    .wdata (write_data_q[255:128]),
    .rdata (bank0_high_data)
  );

  pse_sram_256x128 u_bank1_low (
    .clk   (clk),
    .ce    (enable_q[1]),
    .we    (write_enable_q[1]),
    .addr  (address_q[1]),
    .wdata (write_data_q[127:0]),
    .rdata (bank1_low_data)
  );

  pse_sram_256x128 u_bank1_high (
    .clk   (clk),
    .ce    (enable_q[1]),
    .we    (write_enable_q[1]),
    .addr  (address_q[1]),
    .wdata (write_data_q[255:128]),
    .rdata (bank1_high_data)
  );

  // READ DATA
  assign read_data_valid = read_live_q;
  assign read_data       = read_live_bank_q ? {bank1_high_data, bank1_low_data}
                                          : {bank0_high_data, bank0_low_data};

endmodule
