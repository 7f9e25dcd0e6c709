# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the routed database of run R14 (commit 43334a7), drawn by `flow/layout_boxes.tcl`
and `flow/layout_image.py` (`make image`).

## Status

**Release 1.0, signed off.** Commit 43334a7 was built from a fresh clone, with `build/` linked to
an empty cache folder, by one `make signoff THREADS=8 RECORD=1` (run R14): every flow stage, the
hand-off views and their read-back check, `signoff run` in both modes at SS, TT and FF, the
reports for the run record and the project's own checks. `signoff run` ended `SIGNOFF PASS
jiangxi_cal: 28 passed` (frozen, antenna, rebuilt, levels and faults had nothing to judge, and
the record check wrote `runs/signoff.csv`), and all 15 steps passed (`signoff: 15 passed, 0 failed`). The RTL is frozen with a latency of 30
cycles (specification, section RTL freeze). No item is pending. What is closed and what is open:

| Target (from the specification) | Goal | Measured | Run | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload`, R14 | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload`, R14 | met |
| latency, last beat of a subband to its first estimate | exactly 30 (locked at RTL freeze) | 30 on every subband, on the RTL and on the routed netlist | bench, `make netlist-latency`, R14 | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload`, R14 | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 9 runs, also on both netlists (gatesim), R14 | met |
| coverage of lines and branches | 90% | 99.3% and 97.7% | `signoff` coverage, R14 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants, R14 | met, two survivors argued equivalent at the ports |
| placed cells | about 52,000, ceiling 104,000 | 49,715 standard cells and 3,316 taps (44,325 logic cells as sign-off counts them) | `make block-figures`, R14 | met |
| die area | at most 34,400 um2 (goal, locked at RTL freeze) | 291.60 x 116.64 um, 34,012 um2, 2.5:1 | `signoff` goals, `make block-figures`, R14 | met |
| utilization | 54% at the first floorplan | 56.7% routed | `make block-figures`, R14 | met |
| setup at SS, `func` and `shift` | 0 ps | +7.1 ps in `func`, +596 ps in `shift` | `signoff` slack, R14 | met |
| hold at FF, `func` and `shift` | 0 ps | +2.4 ps, both modes | `signoff` slack, R14 | met, below the 5 ps the ECO stage aims at |
| port registers from their mean clock arrival | 5% of the period (40.7 ps) in sign-off; 30 ps our own aim | 20.2 ps at SS, 16.5 at TT, 14.4 at FF | `signoff` clocks, R14 | met |
| clock slew at the registers | 60 ps at TT | 53.0 ps | `signoff` clocks, R14 | met |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical, R14 | met |
| SLVT share | at most 32% of cells | 432 cells, 0.87% | `make block-figures`, R14 | met |
| routing | M1 to M7, no marker, no open or short | 340 mm of wire, 512,180 vias, no router marker, open or short, nothing above M7 | `signoff` routing, R14 | met |
| static IR drop | at most 3% per rail | 0.70% (4.9 mV) on the worse rail, at 65.1 mW | `signoff` ir, R14 | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: no marker outside the 17 rules that stock blocks break, in 72 of 360 windows; LVS: every pin and port on its net, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs, R14 | met |
| hold cells | no target (R09 had 9,674 buffers) | 753 delay cells before routing, 124 buffers in the ECO stage | run record R12 to R14 | met |
| scan | eight chains, all flops | 8 chains of 1,174 or 1,175 flops, one lockup latch, shift simulated through each | `make scan-shift`, R14 | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle | `make fourstate`, R14 | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. The figures of
R14 are recorded in `runs/signoff.csv`, and `runs/r12_fresh_clone_signoff.rst` gives the run's
stage times, its flow figures against sign-off's, the clock figures and the known-risk paths.

## Release 1.0

Release 1.0 is commit 43334a7 with the run R14 that it gave. It contains the RTL, the reference
model and its cases, the testbench, the SDC of both modes, the flow from synthesis to GDS with the
ECO stage, the sign-off configuration with the locked limits, and the scripts that build and check
the hand-off views (`make views`, `make check-views`): GDS, abstract LEF, Liberty at SS and FF
(late and early files), routed netlists with and without physical cells, SPEF at SS and FF and
the SDC of each mode at each corner. `doc/integration.rst` is the integration note for the team
that places the block, and `doc/liberty_comparison.rst` compares the Liberty views with sign-off
at every port. `signoff run --release` on R14's build ended `SIGNOFF PASS jiangxi_cal: 29 passed` (the record check compared against R14's `runs/signoff.csv`), so no release bar is open.

After the release, commit ee3e930 changed how the Liberty views are written: their clock arcs now
hold for the BUFx2's slew at the clock pins, and every input carries a capacitance range. In the
R14 views the port slack differed from sign-off's by a nearly uniform amount per clock and corner,
up to 8.1 ps at SS. Rebuilt at ee3e930 on R14's database (`make views check-views
liberty-compare integration-figures`), the views agree with sign-off within 0.6 ps at every port (0.7 ps with the clock drivers' delay left out on both sides). The flow and sign-off figures do not depend on
the views, so only the views and the two generated documents changed.

Open in 1.0, with their figures:

- Hold at FF is +2.4 ps at the write data of a sum-bank SRAM (`u_stream.u_sumbank.u_sum3.u_macro/wd_in[48]`),
  whose typical-only view asks 50 ps of hold. The ECO stage aims at 5 ps on extracted
  parasitics, but its two-corner repair session read these paths at 10 ps or more and left them,
  while the one-corner report after it read 2.4 ps. Why the two sessions part at these macro pins
  is not yet found (run R13).
- Setup at SS is +7.1 ps, on register read-back paths into `u_control.response_rdata`, which
  lose up to 24 ps from the global-route estimate to extraction (run R11).
- Two mutants survive the bench: the reference window's lane register loaded outside a request
  (`rtl/cal_refmem.v`) and the target's completion left enabled during the cal reset
  (`rtl/cal_cfg_target.v`). `tb/README.rst` gives, with the mutated lines, why no test at the
  ports can tell either from the design.
- The ECO stage repairs in `func` only (a hold miss only in `shift` is reported, not repaired),
  misses left after it do not stop the stage, and its retry after DRT-1231 has never been
  reached.
- The ASAP7 technology LEF has no antenna rules, so no antenna repair runs and sign-off's antenna
  check has nothing to judge. The SRAMs have no drawn layout: DRC and LVS take them as their LEF
  pins, the GDS holds them as empty cells, and the references' abstract is a run-time copy with via
  access at the turned pins, which the memory's provider must confirm (R06).
- The scan shift simulation has no delays, so shift timing rests on the `shift` mode STA alone.
  There is no TT timing model, and the SS and FF SPEF come from one set of extraction rules.
- The reference read data is captured in flops across the channel, not at the read pins as the
  plan had it (143 um from the far-end pin of `u_ref0`), with +404 ps of setup to spare (R12).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `rtl/sram/` the project's models of the three macros |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finish scripts |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, block figures, latency on a netlist, the view checks and comparisons, the run-record reports (flow against sign-off, known-risk paths, clock figures, stage times), and the CI and sign-off steps |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes and the Liberty comparison (the last two partly generated by `make integration-figures` and `make liberty-compare`) |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, GNU make and GNU time,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.
Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and
scan check on the placed database and `signoff run --early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes. The ECO stage (`make eco`) sits between routing and the final
database and passes the routed database on unchanged when nothing misses its margins on
extracted parasitics:

    make synth floorplan pdn place cts route eco final gds THREADS=8

The whole sign-off, from the sources to GDS: the flow, the hand-off views in `build/flow/views/`
and their read-back check, every check of `signoff` in both modes, the reports for the run record
(`make flow-vs-signoff`, `risk-paths`, `clock-report`, `liberty-compare`), the project's own
checks (scan shift through all eight chains, four-state reset simulation, block figures, latency
on the routed netlist), the integration figures, the layout picture and the stage times. Each
step runs even when an earlier one failed, and the last line counts them. It took 88 minutes on
8 threads and up to 12.5 GB in run R14:

    make signoff THREADS=8 RECORD=1 RUN_NAME=R14   # RECORD=1 renews runs/signoff.csv

`build/` is best made a link to a cache folder outside the checkout, and a sign-off run should
start from an empty one.
