// AXI4-Lite slave with the programmed registers, on axi_clk.
module pse_regs (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic [8:0]       prog_prefix,
  output logic [7:0][11:0] prog_explen,
  output logic [18:0]      prog_field_a,
  output logic [63:0]      prog_const_a,
  output logic [18:0]      prog_field_b,
  output logic [63:0]      prog_const_b,
  output logic             commit_request,
  input  logic             commit_done,
  input  logic             configured,
  input  logic             engine_empty,
  output logic [3:0]       count_index,
  output logic             snapshot_strobe,
  input  logic [31:0]      count_low,
  input  logic [15:0]      snapshot_high
);

  localparam logic [31:0] ID_VALUE   = 32'h5053_4501;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;
  localparam int          PROGRAMMED = 15;

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_ID     = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h01c;

  function automatic int programmed_width(input int r);
    if (r == 0)
      return 9;
    else if (r <= 8)
      return 12;
    else if (r == 9 || r == 12)
      return 19;
    else
      return 32;
  endfunction

  // PREFIX, EXPLEN[0..7], FIELD_A, CONST_A_LO/HI, FIELD_B, CONST_B_LO/HI
  function automatic logic [4:0] programmed_index(input logic [9:0] address);
    logic [4:0] found;
    found = 5'h1f;
    if (address == 10'h004)
      found = 5'd0;
    else if (address >= 10'h008 && address <= 10'h00f)
      found = 5'(address - 10'h007);
    else if (address >= 10'h010 && address <= 10'h012)
      found = 5'(address - 10'h007);
    else if (address >= 10'h014 && address <= 10'h016)
      found = 5'(address - 10'h008);
    return found;
  endfunction

  // Byte lanes of the address are ignored
  logic unused_address_bits;

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // INPUT REGISTERS
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [9:0]  read_address_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
    write_address_q <= s_axi_awaddr[11:2];
    write_data_q    <= s_axi_wdata;
    write_strobe_q  <= s_axi_wstrb;
    read_address_q  <= s_axi_araddr[11:2];
  end

  // HANDSHAKES
  // A valid seen in the input register stays high until its transfer, which
  // makes the payload registered in the ready cycle the one transferred. The
  // access completes on the transfer edge. bready and rready act unregistered
  // on bvalid and rvalid, because a response must drop on the edge that takes it.
  logic       write_ready_q;
  logic       read_ready_q;
  logic       bvalid_q;
  logic       rvalid_q;
  logic       write_error;
  logic       read_error;
  logic [31:0] read_value;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
    end else begin
      write_ready_q <= awvalid_q & wvalid_q & !write_ready_q & !bvalid_q;
      read_ready_q  <= arvalid_q & !read_ready_q & !rvalid_q;
      if (write_ready_q)
        bvalid_q <= 1'b1;
      else if (s_axi_bready)
        bvalid_q <= 1'b0;
      if (read_ready_q)
        rvalid_q <= 1'b1;
      else if (s_axi_rready)
        rvalid_q <= 1'b0;
    end
  end

  // Only SLVERR and OKAY are answered, which differ in bit 1 alone
  logic write_error_q;
  logic read_error_q;

  always_ff @(posedge axi_clk) begin
    if (write_ready_q)
      write_error_q <= write_error;
    if (read_ready_q) begin
      read_error_q <= read_error;
      s_axi_rdata  <= read_value;
    end
  end

  assign s_axi_bresp = write_error_q ? SLVERR : OKAY;
  assign s_axi_rresp = read_error_q ? SLVERR : OKAY;

  assign s_axi_awready = write_ready_q & axi_rst_n;
  assign s_axi_wready  = write_ready_q & axi_rst_n;
  assign s_axi_bvalid  = bvalid_q & axi_rst_n;
  assign s_axi_arready = read_ready_q & axi_rst_n;
  assign s_axi_rvalid  = rvalid_q & axi_rst_n;

  // WRITE DECODE
  logic                  busy;
  logic [4:0]            write_index;
  logic [PROGRAMMED-1:0] write_programmed;
  logic                  write_commit;

  assign busy        = commit_request | commit_done;
  assign write_index = programmed_index(write_address_q);

  always_comb begin
    write_error      = 1'b1;
    write_programmed = '0;
    write_commit     = 1'b0;
    if (write_index != 5'h1f) begin
      write_error = busy;
      if (!busy)
        write_programmed[write_index[3:0]] = write_ready_q;
    end else if (write_address_q == ADDRESS_COMMIT) begin
      if (!core_rst_n) begin
        write_error = 1'b1;
      end else if (write_strobe_q[0] && write_data_q[0]) begin
        write_error  = busy;
        write_commit = write_ready_q & !busy;
      end else begin
        write_error = 1'b0;
      end
    end
  end

  // PROGRAMMED REGISTERS
  // Each register has its own gate, opened by its write and by the AXI reset
  logic [31:0] programmed [16];

  assign programmed[15] = 32'd0;

  for (genvar r = 0; r < PROGRAMMED; r++) begin : g_programmed
    localparam int WIDTH = programmed_width(r);

    logic             gated_clk;
    logic [WIDTH-1:0] value_q;

    pse_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (write_programmed[r] | !axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!axi_rst_n)
        value_q <= '0;
      else
        for (int i = 0; i < WIDTH; i++)
          if (write_strobe_q[i / 8])
            value_q[i] <= write_data_q[i];
    end

    assign programmed[r] = 32'(value_q);
  end

  assign prog_prefix  = programmed[0][8:0];
  assign prog_field_a = programmed[9][18:0];
  assign prog_const_a = {programmed[11], programmed[10]};
  assign prog_field_b = programmed[12][18:0];
  assign prog_const_b = {programmed[14], programmed[13]};

  always_comb
    for (int j = 0; j < 8; j++)
      prog_explen[j] = programmed[j + 1][11:0];

  // COMMIT REQUEST
  // Held until the core has copied, and dropped by either reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n)
      commit_request <= 1'b0;
    else if (!core_rst_n || commit_done)
      commit_request <= 1'b0;
    else if (write_commit)
      commit_request <= 1'b1;
  end

  // READ DECODE
  logic [4:0] read_index;
  logic       read_counter;

  assign read_index      = programmed_index(read_address_q);
  assign read_counter    = (read_address_q[9:5] == 5'b00010) & (read_address_q[4:1] < 4'd12);
  assign count_index     = read_address_q[4:1];
  assign snapshot_strobe = read_ready_q & read_counter & !read_address_q[0] & core_rst_n;

  always_comb begin
    read_error = 1'b0;
    read_value = 32'd0;
    if (read_index != 5'h1f) begin
      read_value = programmed[read_index[3:0]];
    end else if (read_address_q == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (read_address_q == ADDRESS_STATUS) begin
      read_value = {28'd0, engine_empty & core_rst_n, commit_request & core_rst_n,
                    configured & core_rst_n, !core_rst_n};
    end else if (read_address_q == ADDRESS_COMMIT) begin
      read_error = !core_rst_n;
    end else if (read_counter) begin
      read_error = !core_rst_n;
      if (core_rst_n)
        read_value = read_address_q[0] ? 32'(snapshot_high) : count_low;
    end else begin
      read_error = 1'b1;
    end
  end

endmodule
