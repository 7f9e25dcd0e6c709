# Sign-off of jiangxi_cal release 1.1: the hold ECO on the released database
# (eco/hold_eco.tcl), with the same limits and settings as release 1.0 and the
# 1.0 database as the start of the frozen check
include = "signoff/jiangxi_cal.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/08_hold_eco.odb"
gds = "build/flow/jiangxi_cal_hold_eco.gds"

# The ECO only adds delay cells in front of endpoints, into the gaps between
# placed cells, and reroutes the nets of those cells. Fill is taken out and put
# back around the new cells.
[frozen]
start = "build/flow/07_final.odb"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]
reason = "a hold ECO after freeze: cells may be added on data paths only, and no cell of release 1.0 moves"

# the release's own targets for the ECO, on top of the limits
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/jiangxi_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jiangxi_cal_shift.sdc"]

# Shift mode keeps the functional budgets on the functional ports. The scan ports
# get 2 ns each way at the shift rate, and 200 ps in and 400 ps out in the
# functional mode, where they are idle but still reach the scan inputs.
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.4]

# SRAMs from the kit, with the project's own models
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sram/fakeram7_2048x39.v"]
# run-time copy with via access at the turned pins, written by flow/reference_lef.py
lef = "build/flow/macros/fakeram7_2048x39.lef"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains on the placed database, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cal_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# Flat synthesis names these registers after the nets that they drive in u_control.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge"]
reason = "four-phase request and acknowledge levels of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_write", "u_control.request_address", "u_control.request_outside", "u_control.request_wdata", "u_control.response_rdata", "u_control.response_error"]
reason = "held stable while the request or acknowledge level is up, and taken only behind the synchronized level"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from clk_cfg to clk_cal registers"
