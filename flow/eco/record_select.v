// Next state of match record bits 62 and 63: the head entry's field results on a match record.
module eco_record_select (
  input  wire       send,
  input  wire [7:0] select_n,      // head is entry e and holds no page end, active low
  input  wire [7:0] result_a_n,    // entries' field A results, from QN
  input  wire [7:0] result_b_n,
  input  wire [1:0] record_next,   // the record register's next state for a page-end record or hold
  output wire [1:0] record_eco
);

  assign record_eco[0] = record_next[0] || (send && |(~select_n & ~result_a_n));
  assign record_eco[1] = record_next[1] || (send && |(~select_n & ~result_b_n));

endmodule
