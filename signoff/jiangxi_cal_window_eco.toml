# Sign-off of jiangxi_cal release 1.4: the stream fault in the idle condition and
# ID version 3 as a functional ECO on the 1.3 database (eco/window_eco.tcl), with
# the same limits and settings as the earlier releases. The design file names the
# copy of rtl/, model/, tb/ and tests/ with eco/clamp_eco.patch and then
# eco/window_eco.patch applied (make window-copy), and files.synth is that copy
# synthesized with the frozen recipe (make window-synth), so equiv and rtl prove
# the hand edit of the routed netlist.
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
design = "eco/window_design.json"

[files]
synth = "build/window/synth.v"
odb = "build/flow/11_window_eco.odb"
gds = "build/flow/jiangxi_cal_window_eco.gds"

[frozen]
start = "build/flow/10_clamp_eco.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
except = ["eco_clamp_rdata8_high"]
reason = "a functional ECO after freeze: ID version 3 gives read bit 8 its ID select back, so the tie cell that release 1.3 put on that input drives nothing and is removed; no start cell moves and no register is added"

# the release's own targets for the ECO, on top of the limits
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The edit adds one AND2 at each of the two gates where synthesis formed the
# idle condition (eco/window_eco.tcl), removes one tie cell, and resizes nothing
# but the cells that a setup miss takes back to their 1.1 flavour.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

# Power not above release 1.3's figure by more than the edit's share. Release
# 1.3 read 64.70212 mW in run R18. On R18's build the two AND2 cells drew 0.48 nW
# at TT on the workload and the removed tie cell 0.9 pW (power/instances.tsv of
# signoff run), and the block read 64.70211 mW. The bound is 1.3's figure
# with that share, taken up to the next 0.1 uW.
[[goal]]
figure = "power_mw"
max = 64.7022

# leakage, computed and reported with the run, unbounded
[[goal]]
figure = "leakage_power_mw"
