# Jiangxi-CAL block limits, from the specification
kind = "block"
kit = "asap7"

# ceiling, twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[timing]
max_fanout = 24
max_delay_ns = 0.8

# functional clocks
[[timing.clock]]
name = "clk_cal"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "clk_cal"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# west input, the FFT's output flops abut the edge
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.325]
driver = "BUFx2_ASAP7_75t_R"

# east output, the array controller sits across a channel
[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.410]
load_ff = 10

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# M8 and M9 carry the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

# workload run of the testbench
[[goal]]
figure = "bench_subcarriers_per_cycle"
min = 2.0

[[goal]]
figure = "bench_load_pct"
min = 80.0

# latency frozen at RTL freeze at 30 cycles (at most 33), held exactly
[[goal]]
figure = "bench_latency_cycles"
min = 30
max = 30

[[goal]]
figure = "bench_code_cycles"
max = 4096

# outline at RTL freeze: 54% starting utilization of the frozen netlist's first
# synthesis (7,420 um2 of cells with scan flops, 10,666 um2 of macros), 2.5:1,
# core four rows inside the die
[[goal]]
figure = "die_area_um2"
max = 34400
