# Sign-off of jiangxi_cal release 1.5: the bridge's clk_cal half starts no access
# while rst_cfg_n is low, as a functional ECO on the 1.4 database
# (eco/bridge_eco.tcl), with the same limits and settings as the earlier
# releases. The design file names the copy of rtl/, model/, tb/ and tests/ with
# eco/clamp_eco.patch, eco/window_eco.patch and eco/bridge_eco.patch applied
# (make bridge-copy), and files.synth is that copy synthesized with the frozen
# recipe (make bridge-synth), so equiv and rtl prove the hand edit of the routed
# netlist.
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
design = "eco/bridge_design.json"

[files]
synth = "build/bridge/synth.v"
odb = "build/flow/12_bridge_eco.odb"
gds = "build/flow/jiangxi_cal_bridge_eco.gds"

[frozen]
start = "build/flow/11_window_eco.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
except = ["u_control.u_port_reset_sync.stage1$_DFF_P_", "u_control.port_reset$_DFF_P_"]
reason = "a functional ECO after freeze: the two stages of the clk_cal synchronizer of rst_cfg_n join the clock leaf of the bridge's synchronized request, with the inverter between them and one gate at each start gate; no start cell moves"

# the release's own targets for the ECO, on top of the limits
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The edit adds two registers, the inverter between them and one gate at each
# of the two gates where synthesis formed the start condition
# (eco/bridge_eco.tcl), and resizes nothing but the cells that a setup miss
# takes back to their 1.1 flavour.
[[goal]]
figure = "cells_added"
max = 5

# Power not above release 1.4's figure by more than the edit's share. Release
# 1.4 read 64.70211 mW in run R19. On a development build the five new cells drew
# 3.00 uW at TT on the workload, almost all of it in the two registers' clock
# pins, and the clock leaf that they join 0.82 uW more (power/instances.tsv of
# signoff run), 3.82 uW in all, taken up to 4 uW.
[[goal]]
figure = "power_mw"
max = 64.7062

# leakage, computed and reported with the run, unbounded
[[goal]]
figure = "leakage_power_mw"
