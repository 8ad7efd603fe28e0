include = "signoff/pse_top.limits.toml"
design = "design.json"
patience = 2                       # flat, the top holds about 115,000 cells and four lanes

# Every path the flow writes for this level and for the lane
[vars]
out = "build/pse_top"
lane = "build/pse_lane"

[files]
synth = "$out/1_synth.v"
def = "$out/final.def"
gds = "$out/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The lane's views, and the GDS that its own sign-off reads
[[macro]]
name = "pse_lane"
lef = "$lane/views/pse_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/pse_lane_SS.lib", typical = "$lane/views/pse_lane_TT.lib", fast = "$lane/views/pse_lane_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer, rst_n on clk and s_axi_aresetn on axi_clk"

# UNREAD AND CONSTANT PORTS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the interface note has the two low address bits ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), as the interface note states, so bit 0 of each is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement, so only the layout has them"

# PORT BUDGETS
# Ports that the specification leaves out in func. The test ports are static there.
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# POWER
# Micro-bumps on M9, one source a bump, as laid out in doc/constraints.rst
[power]
sources.VDD = [
  ["M9", 12.5, 21.0], ["M9", 12.5, 51.0], ["M9", 12.5, 81.0], ["M9", 12.5, 111.0], ["M9", 12.5, 141.0], ["M9", 12.5, 171.0], ["M9", 12.5, 201.0], ["M9", 12.5, 231.0], ["M9", 12.5, 261.0],
  ["M9", 52.5, 21.0], ["M9", 52.5, 51.0], ["M9", 52.5, 81.0], ["M9", 52.5, 111.0], ["M9", 52.5, 141.0], ["M9", 52.5, 171.0], ["M9", 52.5, 201.0], ["M9", 52.5, 231.0], ["M9", 52.5, 261.0],
  ["M9", 92.5, 21.0], ["M9", 92.5, 51.0], ["M9", 92.5, 81.0], ["M9", 92.5, 111.0], ["M9", 92.5, 141.0], ["M9", 92.5, 171.0], ["M9", 92.5, 201.0], ["M9", 92.5, 231.0], ["M9", 92.5, 261.0],
  ["M9", 132.5, 21.0], ["M9", 132.5, 51.0], ["M9", 132.5, 81.0], ["M9", 132.5, 111.0], ["M9", 132.5, 141.0], ["M9", 132.5, 171.0], ["M9", 132.5, 201.0], ["M9", 132.5, 231.0], ["M9", 132.5, 261.0],
  ["M9", 172.5, 21.0], ["M9", 172.5, 51.0], ["M9", 172.5, 81.0], ["M9", 172.5, 111.0], ["M9", 172.5, 141.0], ["M9", 172.5, 171.0], ["M9", 172.5, 201.0], ["M9", 172.5, 231.0], ["M9", 172.5, 261.0],
  ["M9", 212.5, 21.0], ["M9", 212.5, 51.0], ["M9", 212.5, 81.0], ["M9", 212.5, 111.0], ["M9", 212.5, 141.0], ["M9", 212.5, 171.0], ["M9", 212.5, 201.0], ["M9", 212.5, 231.0], ["M9", 212.5, 261.0],
  ["M9", 252.5, 21.0], ["M9", 252.5, 51.0], ["M9", 252.5, 81.0], ["M9", 252.5, 111.0], ["M9", 252.5, 141.0], ["M9", 252.5, 171.0], ["M9", 252.5, 201.0], ["M9", 252.5, 231.0], ["M9", 252.5, 261.0],
  ["M9", 292.5, 21.0], ["M9", 292.5, 51.0], ["M9", 292.5, 81.0], ["M9", 292.5, 111.0], ["M9", 292.5, 141.0], ["M9", 292.5, 171.0], ["M9", 292.5, 201.0], ["M9", 292.5, 231.0], ["M9", 292.5, 261.0],
  ["M9", 332.5, 21.0], ["M9", 332.5, 51.0], ["M9", 332.5, 81.0], ["M9", 332.5, 111.0], ["M9", 332.5, 141.0], ["M9", 332.5, 171.0], ["M9", 332.5, 201.0], ["M9", 332.5, 231.0], ["M9", 332.5, 261.0],
  ["M9", 372.5, 21.0], ["M9", 372.5, 51.0], ["M9", 372.5, 81.0], ["M9", 372.5, 111.0], ["M9", 372.5, 141.0], ["M9", 372.5, 171.0], ["M9", 372.5, 201.0], ["M9", 372.5, 231.0], ["M9", 372.5, 261.0],
  ["M9", 412.5, 21.0], ["M9", 412.5, 51.0], ["M9", 412.5, 81.0], ["M9", 412.5, 111.0], ["M9", 412.5, 141.0], ["M9", 412.5, 171.0], ["M9", 412.5, 201.0], ["M9", 412.5, 231.0], ["M9", 412.5, 261.0],
]
sources.VSS = [
  ["M9", 32.5, 36.0], ["M9", 32.5, 66.0], ["M9", 32.5, 96.0], ["M9", 32.5, 126.0], ["M9", 32.5, 156.0], ["M9", 32.5, 186.0], ["M9", 32.5, 216.0], ["M9", 32.5, 246.0],
  ["M9", 72.5, 36.0], ["M9", 72.5, 66.0], ["M9", 72.5, 96.0], ["M9", 72.5, 126.0], ["M9", 72.5, 156.0], ["M9", 72.5, 186.0], ["M9", 72.5, 216.0], ["M9", 72.5, 246.0],
  ["M9", 112.5, 36.0], ["M9", 112.5, 66.0], ["M9", 112.5, 96.0], ["M9", 112.5, 126.0], ["M9", 112.5, 156.0], ["M9", 112.5, 186.0], ["M9", 112.5, 216.0], ["M9", 112.5, 246.0],
  ["M9", 152.5, 36.0], ["M9", 152.5, 66.0], ["M9", 152.5, 96.0], ["M9", 152.5, 126.0], ["M9", 152.5, 156.0], ["M9", 152.5, 186.0], ["M9", 152.5, 216.0], ["M9", 152.5, 246.0],
  ["M9", 192.5, 36.0], ["M9", 192.5, 66.0], ["M9", 192.5, 96.0], ["M9", 192.5, 126.0], ["M9", 192.5, 156.0], ["M9", 192.5, 186.0], ["M9", 192.5, 216.0], ["M9", 192.5, 246.0],
  ["M9", 232.5, 36.0], ["M9", 232.5, 66.0], ["M9", 232.5, 96.0], ["M9", 232.5, 126.0], ["M9", 232.5, 156.0], ["M9", 232.5, 186.0], ["M9", 232.5, 216.0], ["M9", 232.5, 246.0],
  ["M9", 272.5, 36.0], ["M9", 272.5, 66.0], ["M9", 272.5, 96.0], ["M9", 272.5, 126.0], ["M9", 272.5, 156.0], ["M9", 272.5, 186.0], ["M9", 272.5, 216.0], ["M9", 272.5, 246.0],
  ["M9", 312.5, 36.0], ["M9", 312.5, 66.0], ["M9", 312.5, 96.0], ["M9", 312.5, 126.0], ["M9", 312.5, 156.0], ["M9", 312.5, 186.0], ["M9", 312.5, 216.0], ["M9", 312.5, 246.0],
  ["M9", 352.5, 36.0], ["M9", 352.5, 66.0], ["M9", 352.5, 96.0], ["M9", 352.5, 126.0], ["M9", 352.5, 156.0], ["M9", 352.5, 186.0], ["M9", 352.5, 216.0], ["M9", 352.5, 246.0],
  ["M9", 392.5, 36.0], ["M9", 392.5, 66.0], ["M9", 392.5, 96.0], ["M9", 392.5, 126.0], ["M9", 392.5, 156.0], ["M9", 392.5, 186.0], ["M9", 392.5, 216.0], ["M9", 392.5, 246.0],
]
