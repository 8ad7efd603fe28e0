// ID bits 1:0 of revision 2 in the AXI read data's next state.
module eco_id_revision (
  input  wire       ready,         // a read is answered this cycle
  input  wire       address_id_n,  // the read address is not ID's
  input  wire [1:0] data_next,     // the read data register's next state, revision 1
  output wire [1:0] data_eco
);

  wire read_id = ready && !address_id_n;

  assign data_eco[0] = data_next[0] && !read_id;
  assign data_eco[1] = data_next[1] || read_id;

endmodule
