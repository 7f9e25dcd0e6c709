# Sign-off of jiangxi_cal, the implementation's part
include = ["signoff/jiangxi_cal.limits.toml", "signoff/jiangxi_cal.common.toml"]
design = "design.json"

# An earlier stage can be judged while working: -D database=05_cts
[vars]
database = "07_final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$database.odb"
gds = "build/flow/jiangxi_cal.gds"

# leakage, computed and reported with the run, unbounded
[[goal]]
figure = "leakage_power_mw"
