include = "signoff/pse_lane_eco.limits.toml"
design = "designs/pse_lane_eco.json"

# Every path the flow writes for revision 2 of this level, and the release 1.2
# layout that it starts from. make hands its BUILD folder over by -D, and a run
# by hand reads build/. The design file names the patched sources in build/eco,
# which make eco-sources writes.
[vars]
out = "build/pse_lane_eco"
base = "build/pse_lane"

[files]
synth = "$out/1_synth.v"
def = "$out/final.def"
gds = "$out/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pse_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_lane/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take scan_en on their test enable and the lane has no reset synchronizer or AXI gate, so nothing in it reads test_mode; the port keeps the station's test interface whole"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement, so only the layout has them"

# PORT BUDGETS
# Derived from the four placed contexts in doc/constraints.rst
[[timing.port]]
name = ["fill_*", "cfg_*", "rec_credit"]
modes = ["func"]
input_ns = [0.02, 0.6]                   # each from a top register, no sooner than 20 ps after the mean arrival
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rec_valid", "rec_data", "slot_*", "evt_*", "scan_out"]
modes = ["func"]
output_ns = [-0.03, 0.6]                 # each from a lane register, held to change 30 ps after the mean arrival
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["fill_*", "cfg_*", "rec_credit"]
modes = ["shift"]
input_ns = [0.02, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rec_valid", "rec_data", "slot_*", "evt_*", "scan_out"]
modes = ["shift"]
output_ns = [-0.03, 4.0]
load_ff = 10

# REVISION 2 AGAINST ITS START
# Release 1.2's final layout, rebuilt byte for byte. The ECO adds cells and
# routes the nets that it touches, and no start cell may move or go.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
