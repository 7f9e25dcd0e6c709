# Sign-off of jiangxi_cal release 1.2: the leakage ECO on the 1.1 database
# (eco/leakage_eco.tcl), with the same limits and settings as releases 1.0 and 1.1
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/09_leakage_eco.odb"
gds = "build/flow/jiangxi_cal_leakage_eco.gds"

# The ECO only swaps the threshold flavour of cells in place. The flavours share
# one footprint and pin layout, so no cell moves and no wire or via changes.
[frozen]
start = "build/flow/08_hold_eco.odb"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a leakage ECO after freeze: cells of data paths change flavour in place, and the clock tree, the placement and every wire stay as in release 1.1"

# the release's own targets for the ECO, on top of the limits
# Leakage at TT: the nine SRAMs' share, which no flavour swap changes, plus half
# of the standard cells' share of release 1.1. Both come from signoff run on the
# 1.1 database of run R16 (power/instances.tsv): the SRAMs' rows sum to
# 1.16010 mW and the other cells' to 0.04638 mW, so 1.16010 + 0.02319 =
# 1.18329 mW, taken down to 1.1832. The goal was first set at half of the whole
# block's leakage (0.603 mW), which counted the SRAMs and no swap could reach.
[[goal]]
figure = "leakage_power_mw"
max = 1.1832

# Power not above release 1.1's 65.060 mW in the same run.
[[goal]]
figure = "power_mw"
max = 65.060

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.005
