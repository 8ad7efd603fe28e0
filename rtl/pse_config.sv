// Commit sequence, active configuration and its broadcast to the lanes.
module pse_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [8:0]      prog_prefix,
  input  logic [7:0][11:0] prog_explen,
  input  logic [18:0]     prog_field_a,
  input  logic [63:0]     prog_const_a,
  input  logic [18:0]     prog_field_b,
  input  logic [63:0]     prog_const_b,
  input  logic            commit_request,
  output logic            commit_done,
  input  logic            quiet,
  output logic            admit,
  output logic            configured,
  output logic            cfg_valid,
  output logic [4:0]      cfg_addr,
  output logic [31:0]     cfg_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SEND
  } state_t;

  // COMMIT SEQUENCE
  // commit_request comes from axi_clk and stays high until commit_done is
  // seen there, and done is held until the request falls. Done rises only
  // after the last lane word, because commit busy and configured must never
  // both read 0 during a first commit.
  state_t     state_q;
  logic       copy;
  logic [4:0] send_addr_q;
  logic       send_last;

  assign copy      = (state_q == WAIT) & commit_request & quiet;
  assign send_last = send_addr_q == 5'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      commit_done <= 1'b0;
      configured  <= 1'b0;
      send_addr_q <= 5'd0;
    end else begin
      if (!commit_request)
        commit_done <= 1'b0;
      case (state_q)
        IDLE:
          if (commit_request && !commit_done)
            state_q <= WAIT;
        WAIT:
          if (!commit_request) begin
            state_q <= IDLE;
          end else if (quiet) begin
            state_q     <= SEND;
            send_addr_q <= 5'd0;
          end
        SEND: begin
          send_addr_q <= (send_addr_q == 5'd6) ? 5'd8 : send_addr_q + 5'd1;
          if (send_last) begin
            state_q     <= IDLE;
            configured  <= 1'b1;
            commit_done <= 1'b1;
          end
        end
        default:
          state_q <= IDLE;
      endcase
    end
  end

  assign admit = configured & (state_q == IDLE) & !commit_request;

  // ACTIVE CONFIGURATION
  logic            active_clk;
  logic [8:0]      active_prefix;
  logic [7:0][11:0] active_explen;
  logic [18:0]     active_field_a;
  logic [63:0]     active_const_a;
  logic [18:0]     active_field_b;
  logic [63:0]     active_const_b;

  pse_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_prefix  <= prog_prefix;
    active_explen  <= prog_explen;
    active_field_a <= prog_field_a;
    active_const_a <= prog_const_a;
    active_field_b <= prog_field_b;
    active_const_b <= prog_const_b;
  end

  // HIGHEST VARIABLE FIELD
  // A field is read unless its op is TRUE (0) or FALSE (7)
  logic       read_a;
  logic       read_b;
  logic       variable_a;
  logic       variable_b;
  logic [2:0] index_a;
  logic [2:0] index_b;
  logic [3:0] k_plus_one;

  assign read_a     = (active_field_a[18:16] != 3'd0) & (active_field_a[18:16] != 3'd7);
  assign read_b     = (active_field_b[18:16] != 3'd0) & (active_field_b[18:16] != 3'd7);
  assign variable_a = read_a & active_field_a[0];
  assign variable_b = read_b & active_field_b[0];
  assign index_a    = active_field_a[6:4];
  assign index_b    = active_field_b[6:4];

  always_comb begin
    if (variable_a && (!variable_b || index_a >= index_b))
      k_plus_one = 4'(index_a) + 4'd1;
    else if (variable_b)
      k_plus_one = 4'(index_b) + 4'd1;
    else
      k_plus_one = 4'd0;
  end

  // HEADER PLACES
  // h[j] is built up while words 8 to 15 go out, one add a cycle, and
  // saturates at 4096 (past any tuple)
  logic [12:0] header_q;
  logic [11:0] explen;
  logic [13:0] header_sum;

  assign explen     = active_explen[send_addr_q[2:0]];
  assign header_sum = 14'(header_q) + 14'd2 + 14'(explen);

  always_ff @(posedge clk) begin
    if (copy)
      header_q <= 13'(prog_prefix[7:0]);
    else if (state_q == SEND && send_addr_q[3])
      header_q <= (header_sum >= 14'd4096) ? 13'd4096 : header_sum[12:0];
  end

  // LANE WORDS
  logic [31:0] word;

  always_comb begin
    case (send_addr_q)
      5'd0:    word = {19'd0, k_plus_one, active_prefix[8], active_prefix[7:0]};
      5'd1:    word = {13'd0, active_field_a};
      5'd2:    word = active_const_a[31:0];
      5'd3:    word = active_const_a[63:32];
      5'd4:    word = {13'd0, active_field_b};
      5'd5:    word = active_const_b[31:0];
      5'd6:    word = active_const_b[63:32];
      default: word = {3'd0, header_q, 4'd0, explen};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= state_q == SEND;
    cfg_addr <= send_addr_q;
    cfg_data <= word;
  end

endmodule
