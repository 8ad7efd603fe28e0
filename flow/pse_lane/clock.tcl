# TREE
# Clock wires are timed as M5, on which the tree is routed, rather than by
# the kit's estimate, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set flow(clock_buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set flow(clock_root) BUFx16f_ASAP7_75t_L
set flow(clock_cluster) 24
set flow(clock_skew) 30
