# Kaufbeurix-PSE scan lane partition, revision 2 (functional ECO): the same limits from the specification as the lane
kind = "block"
kit = "asap7"
cells = 52000                      # planned 26,000 cells; ceiling at twice that

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 2.5% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # estimate for a 256x64 SRAM at 1 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze, 95.850 x 133.380 um, held to within one site
min = 12783.5
max = 12785.5
