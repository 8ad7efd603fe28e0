# SOUTH-EDGE PIN ORDER
# West to east, each bus from bit 0, in the groups of the lane's interface.
set pin_order [concat \
  fill_valid fill_slot [bus_bits fill_word 7] [bus_bits fill_data 256] [bus_bits fill_seq 32] fill_bad \
  clk rst_n \
  scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
  test_mode \
  cfg_valid [bus_bits cfg_addr 5] [bus_bits cfg_data 32] \
  slot_release slot_index \
  evt_page evt_tuple evt_match evt_replay evt_malformed evt_skip evt_bad_lp \
  rec_valid [bus_bits rec_data 128] rec_credit]
