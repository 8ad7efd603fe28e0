include = "signoff/pse_top.limits.toml"
design = "designs/pse_top.json"
patience = 2                       # flat, the top holds about 115,000 cells and four lanes

# Every path the flow writes for this level and for the lane, whose revision 2
# is its ECO. make hands its BUILD folders over by -D out=... -D lane=..., and
# a run by hand reads build/. The design file names revision 2's sources in
# build/eco, which make eco-sources writes.
[vars]
out = "build/pse_top"
lane = "build/pse_lane_eco"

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
# Micro-bumps on M9, as laid out in doc/constraints.rst. Each pad lands on the
# three straps of its column, so each bump is one source on each strap.
[power]
sources.VDD = [
  ["M9", 7.5, 21.0], ["M9", 7.5, 51.0], ["M9", 7.5, 81.0], ["M9", 7.5, 111.0], ["M9", 7.5, 141.0], ["M9", 7.5, 171.0], ["M9", 7.5, 201.0], ["M9", 7.5, 231.0], ["M9", 7.5, 261.0],
  ["M9", 12.5, 21.0], ["M9", 12.5, 51.0], ["M9", 12.5, 81.0], ["M9", 12.5, 111.0], ["M9", 12.5, 141.0], ["M9", 12.5, 171.0], ["M9", 12.5, 201.0], ["M9", 12.5, 231.0], ["M9", 12.5, 261.0],
  ["M9", 17.5, 21.0], ["M9", 17.5, 51.0], ["M9", 17.5, 81.0], ["M9", 17.5, 111.0], ["M9", 17.5, 141.0], ["M9", 17.5, 171.0], ["M9", 17.5, 201.0], ["M9", 17.5, 231.0], ["M9", 17.5, 261.0],
  ["M9", 47.5, 21.0], ["M9", 47.5, 51.0], ["M9", 47.5, 81.0], ["M9", 47.5, 111.0], ["M9", 47.5, 141.0], ["M9", 47.5, 171.0], ["M9", 47.5, 201.0], ["M9", 47.5, 231.0], ["M9", 47.5, 261.0],
  ["M9", 52.5, 21.0], ["M9", 52.5, 51.0], ["M9", 52.5, 81.0], ["M9", 52.5, 111.0], ["M9", 52.5, 141.0], ["M9", 52.5, 171.0], ["M9", 52.5, 201.0], ["M9", 52.5, 231.0], ["M9", 52.5, 261.0],
  ["M9", 57.5, 21.0], ["M9", 57.5, 51.0], ["M9", 57.5, 81.0], ["M9", 57.5, 111.0], ["M9", 57.5, 141.0], ["M9", 57.5, 171.0], ["M9", 57.5, 201.0], ["M9", 57.5, 231.0], ["M9", 57.5, 261.0],
  ["M9", 87.5, 21.0], ["M9", 87.5, 51.0], ["M9", 87.5, 81.0], ["M9", 87.5, 111.0], ["M9", 87.5, 141.0], ["M9", 87.5, 171.0], ["M9", 87.5, 201.0], ["M9", 87.5, 231.0], ["M9", 87.5, 261.0],
  ["M9", 92.5, 21.0], ["M9", 92.5, 51.0], ["M9", 92.5, 81.0], ["M9", 92.5, 111.0], ["M9", 92.5, 141.0], ["M9", 92.5, 171.0], ["M9", 92.5, 201.0], ["M9", 92.5, 231.0], ["M9", 92.5, 261.0],
  ["M9", 97.5, 21.0], ["M9", 97.5, 51.0], ["M9", 97.5, 81.0], ["M9", 97.5, 111.0], ["M9", 97.5, 141.0], ["M9", 97.5, 171.0], ["M9", 97.5, 201.0], ["M9", 97.5, 231.0], ["M9", 97.5, 261.0],
  ["M9", 127.5, 21.0], ["M9", 127.5, 51.0], ["M9", 127.5, 81.0], ["M9", 127.5, 111.0], ["M9", 127.5, 141.0], ["M9", 127.5, 171.0], ["M9", 127.5, 201.0], ["M9", 127.5, 231.0], ["M9", 127.5, 261.0],
  ["M9", 132.5, 21.0], ["M9", 132.5, 51.0], ["M9", 132.5, 81.0], ["M9", 132.5, 111.0], ["M9", 132.5, 141.0], ["M9", 132.5, 171.0], ["M9", 132.5, 201.0], ["M9", 132.5, 231.0], ["M9", 132.5, 261.0],
  ["M9", 137.5, 21.0], ["M9", 137.5, 51.0], ["M9", 137.5, 81.0], ["M9", 137.5, 111.0], ["M9", 137.5, 141.0], ["M9", 137.5, 171.0], ["M9", 137.5, 201.0], ["M9", 137.5, 231.0], ["M9", 137.5, 261.0],
  ["M9", 167.5, 21.0], ["M9", 167.5, 51.0], ["M9", 167.5, 81.0], ["M9", 167.5, 111.0], ["M9", 167.5, 141.0], ["M9", 167.5, 171.0], ["M9", 167.5, 201.0], ["M9", 167.5, 231.0], ["M9", 167.5, 261.0],
  ["M9", 172.5, 21.0], ["M9", 172.5, 51.0], ["M9", 172.5, 81.0], ["M9", 172.5, 111.0], ["M9", 172.5, 141.0], ["M9", 172.5, 171.0], ["M9", 172.5, 201.0], ["M9", 172.5, 231.0], ["M9", 172.5, 261.0],
  ["M9", 177.5, 21.0], ["M9", 177.5, 51.0], ["M9", 177.5, 81.0], ["M9", 177.5, 111.0], ["M9", 177.5, 141.0], ["M9", 177.5, 171.0], ["M9", 177.5, 201.0], ["M9", 177.5, 231.0], ["M9", 177.5, 261.0],
  ["M9", 207.5, 21.0], ["M9", 207.5, 51.0], ["M9", 207.5, 81.0], ["M9", 207.5, 111.0], ["M9", 207.5, 141.0], ["M9", 207.5, 171.0], ["M9", 207.5, 201.0], ["M9", 207.5, 231.0], ["M9", 207.5, 261.0],
  ["M9", 212.5, 21.0], ["M9", 212.5, 51.0], ["M9", 212.5, 81.0], ["M9", 212.5, 111.0], ["M9", 212.5, 141.0], ["M9", 212.5, 171.0], ["M9", 212.5, 201.0], ["M9", 212.5, 231.0], ["M9", 212.5, 261.0],
  ["M9", 217.5, 21.0], ["M9", 217.5, 51.0], ["M9", 217.5, 81.0], ["M9", 217.5, 111.0], ["M9", 217.5, 141.0], ["M9", 217.5, 171.0], ["M9", 217.5, 201.0], ["M9", 217.5, 231.0], ["M9", 217.5, 261.0],
  ["M9", 247.5, 21.0], ["M9", 247.5, 51.0], ["M9", 247.5, 81.0], ["M9", 247.5, 111.0], ["M9", 247.5, 141.0], ["M9", 247.5, 171.0], ["M9", 247.5, 201.0], ["M9", 247.5, 231.0], ["M9", 247.5, 261.0],
  ["M9", 252.5, 21.0], ["M9", 252.5, 51.0], ["M9", 252.5, 81.0], ["M9", 252.5, 111.0], ["M9", 252.5, 141.0], ["M9", 252.5, 171.0], ["M9", 252.5, 201.0], ["M9", 252.5, 231.0], ["M9", 252.5, 261.0],
  ["M9", 257.5, 21.0], ["M9", 257.5, 51.0], ["M9", 257.5, 81.0], ["M9", 257.5, 111.0], ["M9", 257.5, 141.0], ["M9", 257.5, 171.0], ["M9", 257.5, 201.0], ["M9", 257.5, 231.0], ["M9", 257.5, 261.0],
  ["M9", 287.5, 21.0], ["M9", 287.5, 51.0], ["M9", 287.5, 81.0], ["M9", 287.5, 111.0], ["M9", 287.5, 141.0], ["M9", 287.5, 171.0], ["M9", 287.5, 201.0], ["M9", 287.5, 231.0], ["M9", 287.5, 261.0],
  ["M9", 292.5, 21.0], ["M9", 292.5, 51.0], ["M9", 292.5, 81.0], ["M9", 292.5, 111.0], ["M9", 292.5, 141.0], ["M9", 292.5, 171.0], ["M9", 292.5, 201.0], ["M9", 292.5, 231.0], ["M9", 292.5, 261.0],
  ["M9", 297.5, 21.0], ["M9", 297.5, 51.0], ["M9", 297.5, 81.0], ["M9", 297.5, 111.0], ["M9", 297.5, 141.0], ["M9", 297.5, 171.0], ["M9", 297.5, 201.0], ["M9", 297.5, 231.0], ["M9", 297.5, 261.0],
  ["M9", 327.5, 21.0], ["M9", 327.5, 51.0], ["M9", 327.5, 81.0], ["M9", 327.5, 111.0], ["M9", 327.5, 141.0], ["M9", 327.5, 171.0], ["M9", 327.5, 201.0], ["M9", 327.5, 231.0], ["M9", 327.5, 261.0],
  ["M9", 332.5, 21.0], ["M9", 332.5, 51.0], ["M9", 332.5, 81.0], ["M9", 332.5, 111.0], ["M9", 332.5, 141.0], ["M9", 332.5, 171.0], ["M9", 332.5, 201.0], ["M9", 332.5, 231.0], ["M9", 332.5, 261.0],
  ["M9", 337.5, 21.0], ["M9", 337.5, 51.0], ["M9", 337.5, 81.0], ["M9", 337.5, 111.0], ["M9", 337.5, 141.0], ["M9", 337.5, 171.0], ["M9", 337.5, 201.0], ["M9", 337.5, 231.0], ["M9", 337.5, 261.0],
  ["M9", 367.5, 21.0], ["M9", 367.5, 51.0], ["M9", 367.5, 81.0], ["M9", 367.5, 111.0], ["M9", 367.5, 141.0], ["M9", 367.5, 171.0], ["M9", 367.5, 201.0], ["M9", 367.5, 231.0], ["M9", 367.5, 261.0],
  ["M9", 372.5, 21.0], ["M9", 372.5, 51.0], ["M9", 372.5, 81.0], ["M9", 372.5, 111.0], ["M9", 372.5, 141.0], ["M9", 372.5, 171.0], ["M9", 372.5, 201.0], ["M9", 372.5, 231.0], ["M9", 372.5, 261.0],
  ["M9", 377.5, 21.0], ["M9", 377.5, 51.0], ["M9", 377.5, 81.0], ["M9", 377.5, 111.0], ["M9", 377.5, 141.0], ["M9", 377.5, 171.0], ["M9", 377.5, 201.0], ["M9", 377.5, 231.0], ["M9", 377.5, 261.0],
  ["M9", 407.5, 21.0], ["M9", 407.5, 51.0], ["M9", 407.5, 81.0], ["M9", 407.5, 111.0], ["M9", 407.5, 141.0], ["M9", 407.5, 171.0], ["M9", 407.5, 201.0], ["M9", 407.5, 231.0], ["M9", 407.5, 261.0],
  ["M9", 412.5, 21.0], ["M9", 412.5, 51.0], ["M9", 412.5, 81.0], ["M9", 412.5, 111.0], ["M9", 412.5, 141.0], ["M9", 412.5, 171.0], ["M9", 412.5, 201.0], ["M9", 412.5, 231.0], ["M9", 412.5, 261.0],
  ["M9", 417.5, 21.0], ["M9", 417.5, 51.0], ["M9", 417.5, 81.0], ["M9", 417.5, 111.0], ["M9", 417.5, 141.0], ["M9", 417.5, 171.0], ["M9", 417.5, 201.0], ["M9", 417.5, 231.0], ["M9", 417.5, 261.0],
]
sources.VSS = [
  ["M9", 27.5, 36.0], ["M9", 27.5, 66.0], ["M9", 27.5, 96.0], ["M9", 27.5, 126.0], ["M9", 27.5, 156.0], ["M9", 27.5, 186.0], ["M9", 27.5, 216.0], ["M9", 27.5, 246.0],
  ["M9", 32.5, 36.0], ["M9", 32.5, 66.0], ["M9", 32.5, 96.0], ["M9", 32.5, 126.0], ["M9", 32.5, 156.0], ["M9", 32.5, 186.0], ["M9", 32.5, 216.0], ["M9", 32.5, 246.0],
  ["M9", 37.5, 36.0], ["M9", 37.5, 66.0], ["M9", 37.5, 96.0], ["M9", 37.5, 126.0], ["M9", 37.5, 156.0], ["M9", 37.5, 186.0], ["M9", 37.5, 216.0], ["M9", 37.5, 246.0],
  ["M9", 67.5, 36.0], ["M9", 67.5, 66.0], ["M9", 67.5, 96.0], ["M9", 67.5, 126.0], ["M9", 67.5, 156.0], ["M9", 67.5, 186.0], ["M9", 67.5, 216.0], ["M9", 67.5, 246.0],
  ["M9", 72.5, 36.0], ["M9", 72.5, 66.0], ["M9", 72.5, 96.0], ["M9", 72.5, 126.0], ["M9", 72.5, 156.0], ["M9", 72.5, 186.0], ["M9", 72.5, 216.0], ["M9", 72.5, 246.0],
  ["M9", 77.5, 36.0], ["M9", 77.5, 66.0], ["M9", 77.5, 96.0], ["M9", 77.5, 126.0], ["M9", 77.5, 156.0], ["M9", 77.5, 186.0], ["M9", 77.5, 216.0], ["M9", 77.5, 246.0],
  ["M9", 107.5, 36.0], ["M9", 107.5, 66.0], ["M9", 107.5, 96.0], ["M9", 107.5, 126.0], ["M9", 107.5, 156.0], ["M9", 107.5, 186.0], ["M9", 107.5, 216.0], ["M9", 107.5, 246.0],
  ["M9", 112.5, 36.0], ["M9", 112.5, 66.0], ["M9", 112.5, 96.0], ["M9", 112.5, 126.0], ["M9", 112.5, 156.0], ["M9", 112.5, 186.0], ["M9", 112.5, 216.0], ["M9", 112.5, 246.0],
  ["M9", 117.5, 36.0], ["M9", 117.5, 66.0], ["M9", 117.5, 96.0], ["M9", 117.5, 126.0], ["M9", 117.5, 156.0], ["M9", 117.5, 186.0], ["M9", 117.5, 216.0], ["M9", 117.5, 246.0],
  ["M9", 147.5, 36.0], ["M9", 147.5, 66.0], ["M9", 147.5, 96.0], ["M9", 147.5, 126.0], ["M9", 147.5, 156.0], ["M9", 147.5, 186.0], ["M9", 147.5, 216.0], ["M9", 147.5, 246.0],
  ["M9", 152.5, 36.0], ["M9", 152.5, 66.0], ["M9", 152.5, 96.0], ["M9", 152.5, 126.0], ["M9", 152.5, 156.0], ["M9", 152.5, 186.0], ["M9", 152.5, 216.0], ["M9", 152.5, 246.0],
  ["M9", 157.5, 36.0], ["M9", 157.5, 66.0], ["M9", 157.5, 96.0], ["M9", 157.5, 126.0], ["M9", 157.5, 156.0], ["M9", 157.5, 186.0], ["M9", 157.5, 216.0], ["M9", 157.5, 246.0],
  ["M9", 187.5, 36.0], ["M9", 187.5, 66.0], ["M9", 187.5, 96.0], ["M9", 187.5, 126.0], ["M9", 187.5, 156.0], ["M9", 187.5, 186.0], ["M9", 187.5, 216.0], ["M9", 187.5, 246.0],
  ["M9", 192.5, 36.0], ["M9", 192.5, 66.0], ["M9", 192.5, 96.0], ["M9", 192.5, 126.0], ["M9", 192.5, 156.0], ["M9", 192.5, 186.0], ["M9", 192.5, 216.0], ["M9", 192.5, 246.0],
  ["M9", 197.5, 36.0], ["M9", 197.5, 66.0], ["M9", 197.5, 96.0], ["M9", 197.5, 126.0], ["M9", 197.5, 156.0], ["M9", 197.5, 186.0], ["M9", 197.5, 216.0], ["M9", 197.5, 246.0],
  ["M9", 227.5, 36.0], ["M9", 227.5, 66.0], ["M9", 227.5, 96.0], ["M9", 227.5, 126.0], ["M9", 227.5, 156.0], ["M9", 227.5, 186.0], ["M9", 227.5, 216.0], ["M9", 227.5, 246.0],
  ["M9", 232.5, 36.0], ["M9", 232.5, 66.0], ["M9", 232.5, 96.0], ["M9", 232.5, 126.0], ["M9", 232.5, 156.0], ["M9", 232.5, 186.0], ["M9", 232.5, 216.0], ["M9", 232.5, 246.0],
  ["M9", 237.5, 36.0], ["M9", 237.5, 66.0], ["M9", 237.5, 96.0], ["M9", 237.5, 126.0], ["M9", 237.5, 156.0], ["M9", 237.5, 186.0], ["M9", 237.5, 216.0], ["M9", 237.5, 246.0],
  ["M9", 267.5, 36.0], ["M9", 267.5, 66.0], ["M9", 267.5, 96.0], ["M9", 267.5, 126.0], ["M9", 267.5, 156.0], ["M9", 267.5, 186.0], ["M9", 267.5, 216.0], ["M9", 267.5, 246.0],
  ["M9", 272.5, 36.0], ["M9", 272.5, 66.0], ["M9", 272.5, 96.0], ["M9", 272.5, 126.0], ["M9", 272.5, 156.0], ["M9", 272.5, 186.0], ["M9", 272.5, 216.0], ["M9", 272.5, 246.0],
  ["M9", 277.5, 36.0], ["M9", 277.5, 66.0], ["M9", 277.5, 96.0], ["M9", 277.5, 126.0], ["M9", 277.5, 156.0], ["M9", 277.5, 186.0], ["M9", 277.5, 216.0], ["M9", 277.5, 246.0],
  ["M9", 307.5, 36.0], ["M9", 307.5, 66.0], ["M9", 307.5, 96.0], ["M9", 307.5, 126.0], ["M9", 307.5, 156.0], ["M9", 307.5, 186.0], ["M9", 307.5, 216.0], ["M9", 307.5, 246.0],
  ["M9", 312.5, 36.0], ["M9", 312.5, 66.0], ["M9", 312.5, 96.0], ["M9", 312.5, 126.0], ["M9", 312.5, 156.0], ["M9", 312.5, 186.0], ["M9", 312.5, 216.0], ["M9", 312.5, 246.0],
  ["M9", 317.5, 36.0], ["M9", 317.5, 66.0], ["M9", 317.5, 96.0], ["M9", 317.5, 126.0], ["M9", 317.5, 156.0], ["M9", 317.5, 186.0], ["M9", 317.5, 216.0], ["M9", 317.5, 246.0],
  ["M9", 347.5, 36.0], ["M9", 347.5, 66.0], ["M9", 347.5, 96.0], ["M9", 347.5, 126.0], ["M9", 347.5, 156.0], ["M9", 347.5, 186.0], ["M9", 347.5, 216.0], ["M9", 347.5, 246.0],
  ["M9", 352.5, 36.0], ["M9", 352.5, 66.0], ["M9", 352.5, 96.0], ["M9", 352.5, 126.0], ["M9", 352.5, 156.0], ["M9", 352.5, 186.0], ["M9", 352.5, 216.0], ["M9", 352.5, 246.0],
  ["M9", 357.5, 36.0], ["M9", 357.5, 66.0], ["M9", 357.5, 96.0], ["M9", 357.5, 126.0], ["M9", 357.5, 156.0], ["M9", 357.5, 186.0], ["M9", 357.5, 216.0], ["M9", 357.5, 246.0],
  ["M9", 387.5, 36.0], ["M9", 387.5, 66.0], ["M9", 387.5, 96.0], ["M9", 387.5, 126.0], ["M9", 387.5, 156.0], ["M9", 387.5, 186.0], ["M9", 387.5, 216.0], ["M9", 387.5, 246.0],
  ["M9", 392.5, 36.0], ["M9", 392.5, 66.0], ["M9", 392.5, 96.0], ["M9", 392.5, 126.0], ["M9", 392.5, 156.0], ["M9", 392.5, 186.0], ["M9", 392.5, 216.0], ["M9", 392.5, 246.0],
  ["M9", 397.5, 36.0], ["M9", 397.5, 66.0], ["M9", 397.5, 96.0], ["M9", 397.5, 126.0], ["M9", 397.5, 156.0], ["M9", 397.5, 186.0], ["M9", 397.5, 216.0], ["M9", 397.5, 246.0],
]
