// Result buffer in two SRAM banks and the result port.
module pse_result_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         space_ok,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         event_record,
  output logic         event_stall,
  output logic         empty
);

  localparam int PREFETCH_DEPTH = 4;

  // FILL LEVEL
  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] stored_q;        // written and not yet read from the banks
  logic       read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 9'd0;
      read_pointer_q  <= 9'd0;
      stored_q        <= 10'd0;
      space_ok        <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer_q <= write_pointer_q + 9'd1;
      if (read_go)
        read_pointer_q <= read_pointer_q + 9'd1;
      stored_q <= stored_q + 10'(write_valid) - 10'(read_go);
      space_ok <= write_valid ? (stored_q < 10'd511) : (stored_q < 10'd512);
    end
  end

  // BANK SELECT
  // The merge write always wins a bank and a read on it waits one cycle
  logic       write_bank;
  logic       read_bank;
  logic [2:0] prefetch_count_q;
  logic [1:0] read_stage_q;
  logic [2:0] prefetch_level;

  assign write_bank     = write_pointer_q[0];
  assign read_bank      = read_pointer_q[0];
  assign prefetch_level = prefetch_count_q + 3'(read_stage_q[0]) + 3'(read_stage_q[1]);
  assign read_go        = (stored_q != 10'd0) & (prefetch_level < 3'(PREFETCH_DEPTH))
                        & !(write_valid & (write_bank == read_bank));

  // SRAM INPUT REGISTERS
  logic [1:0]   enable_q;
  logic [1:0]   write_enable_q;
  logic [7:0]   address_q [2];
  logic [127:0] write_data_q;
  logic [1:0]   read_stage_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= 2'b00;
      write_enable_q <= 2'b00;
      read_stage_q   <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b]       <= (write_valid & (write_bank == 1'(b))) | (read_go & (read_bank == 1'(b)));
        write_enable_q[b] <= write_valid & (write_bank == 1'(b));
      end
      read_stage_q <= {read_stage_q[0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      address_q[b] <= (write_valid & (write_bank == 1'(b))) ? write_pointer_q[8:1] : read_pointer_q[8:1];
    write_data_q      <= write_data;
    read_stage_bank_q <= {read_stage_bank_q[0], read_bank};
  end

  // BANKS
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  pse_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (enable_q[0]),
    .we    (write_enable_q[0]),
    .addr  (address_q[0]),
    .wdata (write_data_q),
    .rdata (bank0_data)
  );

  pse_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (enable_q[1]),
    .we    (write_enable_q[1]),
    .addr  (address_q[1]),
    .wdata (write_data_q),
    .rdata (bank1_data)
  );

  // PREFETCH
  logic [127:0] prefetch_q [PREFETCH_DEPTH];
  logic [1:0]   prefetch_write_q;
  logic [1:0]   prefetch_read_q;
  logic         prefetch_push;
  logic         prefetch_pop;
  logic         output_load;

  assign prefetch_push = read_stage_q[1];

  always_ff @(posedge clk)
    if (prefetch_push)
      prefetch_q[prefetch_write_q] <= read_stage_bank_q[1] ? bank1_data : bank0_data;

  // OUTPUT REGISTER
  // res_ready is used unregistered, but only to choose between values
  // prepared from registers, because the next record must be in place on
  // the edge that takes the current one
  logic res_valid_q;

  assign output_load  = !res_valid_q | res_ready;
  assign prefetch_pop = output_load & (prefetch_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write_q <= 2'd0;
      prefetch_read_q  <= 2'd0;
      prefetch_count_q <= 3'd0;
      res_valid_q      <= 1'b0;
    end else begin
      if (prefetch_push)
        prefetch_write_q <= prefetch_write_q + 2'd1;
      if (prefetch_pop)
        prefetch_read_q <= prefetch_read_q + 2'd1;
      prefetch_count_q <= prefetch_count_q + 3'(prefetch_push) - 3'(prefetch_pop);
      if (output_load)
        res_valid_q <= prefetch_count_q != 3'd0;
    end
  end

  always_ff @(posedge clk)
    if (prefetch_pop)
      res_data <= prefetch_q[prefetch_read_q];

  assign res_valid = res_valid_q & rst_n;

  // EVENTS
  logic res_ready_q;
  logic res_valid_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready_q      <= 1'b0;
      res_valid_seen_q <= 1'b0;
    end else begin
      res_ready_q      <= res_ready;
      res_valid_seen_q <= res_valid_q;
    end
  end

  assign event_record = res_valid_seen_q & res_ready_q;
  assign event_stall  = res_valid_seen_q & !res_ready_q;
  assign empty        = (stored_q == 10'd0) & (read_stage_q == 2'b00) & (prefetch_count_q == 3'd0) & !res_valid_q;

endmodule
