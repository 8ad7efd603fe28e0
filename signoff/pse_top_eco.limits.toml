# Kaufbeurix-PSE top level, revision 2 (functional ECO): the same limits from the specification as the top
kind = "block"
kit = "asap7"
cells = 28000                      # planned 14,000 cells of the top's own; ceiling at twice that

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }  # estimate for a 256x128 SRAM at 1 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pg_*"                      # buffer manager, abutted
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"                     # host DMA, one block away
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "s_axi_*"                   # AXI4-Lite on axi_clk
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_clken"                 # AXI clock phase from the SoC clock controller
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"                         # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_page_cycles"       # FIGURE page_cycles from the sustained workload
max = 144.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze, 422.982 x 281.880 um (3:2, long edge south), held to within one site
min = 119229.0
max = 119232.0
