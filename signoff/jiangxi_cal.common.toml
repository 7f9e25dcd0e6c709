# Sign-off settings shared by every configuration of jiangxi_cal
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
