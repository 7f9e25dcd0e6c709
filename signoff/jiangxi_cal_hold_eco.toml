# Sign-off of jiangxi_cal release 1.1: the hold ECO on the released database
# (eco/hold_eco.tcl), with the same limits and settings as release 1.0 and the
# 1.0 database as the start of the frozen check
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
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

# leakage, computed and reported with the run, unbounded
[[goal]]
figure = "leakage_power_mw"
