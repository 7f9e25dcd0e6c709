# Sign-off of jiangxi_cal release 1.3: the delay-clamp status bit as a functional
# ECO on the 1.2 database (eco/clamp_eco.tcl), with the same limits and settings
# as the earlier releases. The design file names the copy of rtl/, model/, tb/
# and tests/ with eco/clamp_eco.patch applied (make clamp-copy), and files.synth
# is that copy synthesized with the frozen recipe (make clamp-synth), so equiv
# and rtl prove the hand edit of the routed netlist.
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
design = "eco/clamp_design.json"

[files]
synth = "build/clamp/synth.v"
odb = "build/flow/10_clamp_eco.odb"
gds = "build/flow/jiangxi_cal_clamp_eco.gds"

[frozen]
start = "build/flow/09_leakage_eco.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
except = ["u_estimate.code_clamped$_DFFE_PP_", "u_estimate.u_egress.hold_clamped$_DFFE_PP_", "delay_clamped_event$_SDFF_PP0_", "u_control.u_regs.delay_clamped$_SDFF_PP0_"]
reason = "a functional ECO after freeze: four registers join the clock leaves of the registers that they extend (the code register, the egress holding register, the fit-invalid event and the sticky status bits), with the few gates that drive them; no start cell moves"

# the release's own targets for the ECO, on top of the limits
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The edit adds four registers, twelve gates and one tie cell (eco/clamp_eco.tcl),
# and resizes nothing but the cells that a setup miss takes back to their 1.1
# flavour.
[[goal]]
figure = "cells_added"
max = 17

# Power not above release 1.2's figure by more than the edit's share. Release
# 1.2 read 64.6946 mW in run R16. On R16's build the 17 new cells drew 6.00 uW
# at TT on the workload and the four clock leaves that they join 1.26 uW more
# (power/instances.tsv of signoff run), 7.26 uW in all, taken up to 8 uW.
[[goal]]
figure = "power_mw"
max = 64.703

# leakage, computed and reported with the run, unbounded
[[goal]]
figure = "leakage_power_mw"
