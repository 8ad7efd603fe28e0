// Four 256x64 page banks for the lane's two page slots.
module pse_page_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             write,
  input  logic [3:0][7:0]  row,
  input  logic [255:0]     write_data,
  output logic [3:0][63:0] read_data
);

  logic             enable_q;
  logic             write_q;
  logic [3:0][7:0]  row_q;
  logic [255:0]     write_data_q;
  logic [3:0][63:0] sram_data;

  // BANK INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    row_q        <= row;
    write_data_q <= write_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pse_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (enable_q),
      .we    (write_q),
      .addr  (row_q[bank]),
      .wdata (write_data_q[64*bank +: 64]),
      .rdata (sram_data[bank])
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk)
    read_data <= sram_data;

endmodule
