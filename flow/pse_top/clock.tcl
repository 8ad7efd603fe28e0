# TREE
# Clock wires are timed as M5, on which the tree is routed, rather than by
# the kit's estimate, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set flow(clock_buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set flow(clock_root) BUFx16f_ASAP7_75t_L
set flow(clock_cluster) 24
set flow(clock_skew) 30

# LANE CLOCK PINS
# The top's timing reads a lane's clock pin as one lumped load, and flat timing
# as the lane's own wire up to its root buffer. Behind a BUFx4f the two differed
# by 2.5 ps at FF, behind a BUFx12f by 1.2 ps, so every lane pin gets a BUFx12f.
set flow(partition_clock_buffer) BUFx12f_ASAP7_75t_L
set flow(partition_clock_pins) u_lane?/clk
