// Station registers in front of one lane for the page bus, the configuration bus and its reset.
module pse_lane_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic         bus_slot,
  input  logic [6:0]   bus_word,
  input  logic [31:0]  bus_seq,
  input  logic         bus_bad,
  input  logic [255:0] bus_data,
  input  logic         config_valid,
  input  logic [4:0]   config_addr,
  input  logic [31:0]  config_data,
  output logic         lane_rst_n,
  output logic         fill_valid,
  output logic         fill_slot,
  output logic [6:0]   fill_word,
  output logic [255:0] fill_data,
  output logic [31:0]  fill_seq,
  output logic         fill_bad,
  output logic         cfg_valid,
  output logic [4:0]   cfg_addr,
  output logic [31:0]  cfg_data
);

  // RESET PIPELINE
  always_ff @(posedge clk)
    lane_rst_n <= rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      fill_valid <= bus_valid;
      cfg_valid  <= config_valid;
    end
  end

  // PAYLOAD
  // Copied every cycle, the lane looks at it only with fill_valid or cfg_valid
  always_ff @(posedge clk) begin
    fill_slot <= bus_slot;
    fill_word <= bus_word;
    fill_data <= bus_data;
    fill_seq  <= bus_seq;
    fill_bad  <= bus_bad;
    cfg_addr  <= config_addr;
    cfg_data  <= config_data;
  end

endmodule
