// Read crossbar: rotates the four bank words into window order for the granted reader.
module pse_read_crossbar #(
  parameter int READERS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [READERS-1:0]  grant,
  input  logic                grant_buffer,
  input  logic [1:0]          grant_rotate,
  input  logic [3:0][63:0]    bank_data,
  output logic [READERS-1:0]  deliver,
  output logic                deliver_buffer,
  output logic [255:0]        window
);

  // Grant, bank input register, SRAM output and read data register
  localparam int STAGES = 3;

  logic [STAGES-1:0][READERS-1:0] reader_q;
  logic [STAGES-1:0]              buffer_q;
  logic [STAGES-1:0][1:0]         rotate_q;

  // TAG PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n)
      reader_q <= '0;
    else
      reader_q <= {reader_q[STAGES-2:0], grant};
  end

  always_ff @(posedge clk) begin
    buffer_q <= {buffer_q[STAGES-2:0], grant_buffer};
    rotate_q <= {rotate_q[STAGES-2:0], grant_rotate};
  end

  // ROTATE
  always_comb begin
    for (int word = 0; word < 4; word++)
      window[64*word +: 64] = bank_data[2'(word + 32'(rotate_q[STAGES-1]))];
  end

  assign deliver        = reader_q[STAGES-1];
  assign deliver_buffer = buffer_q[STAGES-1];

endmodule
