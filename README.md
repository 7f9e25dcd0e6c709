# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block of release 1.2, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the leakage ECO's database (`build/flow/09_leakage_eco.odb`) of run R16 (release
1.2, commit 45bb033), drawn by `flow/layout_boxes.tcl` and `flow/layout_image.py` (`make image`).

## Status

**Release 1.2, not signed off on its leakage goal.** Commit 45bb033 was built from a fresh clone,
with `build/` linked to an empty cache folder, by one `make signoff THREADS=8 RECORD=1
RUN_NAME=R16` (run R16): the flow of release 1.0, the hold ECO of 1.1 and the leakage ECO of 1.2,
each on a copy of the database before it, `signoff run` on all three, the views and the project's
own checks on the leakage ECO's database. All 27 steps passed (`signoff: 27 passed, 0 failed`). `signoff run` ended `SIGNOFF PASS jiangxi_cal: 28
passed` on the 1.0 database, `SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed` on the 1.1 database,
and `SIGNOFF OPEN jiangxi_cal_leakage_eco: 28 passed; open: goals` on the 1.2 database, where the
one open item is the release's goal of halving leakage. It is listed in `signoff/pending`: the
nine SRAMs leak 1.160 mW in their typical views, which a flavour swap of standard cells cannot
touch, so no swap reaches 0.603 mW. `signoff run --release` on R16's build then ended `SIGNOFF PASS jiangxi_cal: 29 passed` and
`SIGNOFF PASS jiangxi_cal_hold_eco: 30 passed`, and `SIGNOFF FAIL jiangxi_cal_leakage_eco: 29
passed; failed: goals`, since a release run allows nothing open; each record check compared its
figures with `runs/signoff.csv`. Every other target is met, as the table shows. CI (`.ci/run` with an empty HOME) passed at 08c9666,
8 of 8 steps. The RTL and the testbench are frozen (specification,
section RTL freeze), and neither ECO changes RTL, test or flow.

The leakage ECO moved 11,254 cells to a slower flavour in place, 9,015 of them flops, with no cell
moved and no wire changed. Leakage at TT fell from 1.2065 to 1.1779 mW, the standard cells' share
of it from 46.4 to 17.8 uW, and power from 65.06 to 64.69 mW. Setup at SS went from +7.07 to +6.94
ps. The 1.0 database of R16 repeated R14's figures, not R15's (see Open).

| Target (from the specification) | Goal | Measured in R16 | Source | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload` | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload` | met |
| latency, last beat of a subband to its first estimate | exactly 30 (locked at RTL freeze) | 30 on every subband, on the RTL and on the routed netlist of 1.2 | bench, `make netlist-latency` | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload` | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 9 runs, also on the netlists (gatesim) | met |
| coverage of lines and branches | 90% | 99.3% and 97.7% | `signoff` coverage | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants | met, two survivors argued equivalent at the ports |
| placed cells | about 52,000, ceiling 104,000 | 49,720 standard cells and 3,316 taps | `signoff`, `make block-figures` | met |
| die area | at most 34,400 um2 (goal, locked at RTL freeze) | 291.60 x 116.64 um, 34,012 um2, 2.5:1 | `signoff` goals | met |
| setup at SS, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +6.94 ps in `func`, +550 ps in `shift` | `signoff` slack and goals | met |
| hold at SS and FF, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +10.00 ps at FF, +28.1 ps at SS | `signoff` slack and goals | met |
| leakage at TT (goal of release 1.2) | at most 0.603 mW, half of 1.1's 1.2065 mW | 1.1779 mW, of which the SRAMs 1.1601 mW | `signoff` power and goals | open, pending |
| power at TT on the workload (goal of release 1.2) | not above 1.1's 65.060 mW | 64.695 mW | `signoff` power and goals | met (estimate) |
| SLVT share | at most 32% of cells | 152 cells, 0.31% | `make leakage-report` | met |
| port registers from their mean clock arrival | 5% of the period (40.7 ps) | 20.3 ps at SS, 16.6 at TT, 14.4 at FF | `signoff` clocks | met |
| clock slew at the registers | 60 ps at TT | 52.9 ps | `signoff` clocks | met |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical | met |
| routing | M1 to M7, no marker, no open or short | no router marker, open or short, nothing above M7 | `signoff` routing | met |
| static IR drop | at most 3% per rail | 0.70% (4.9 mV) on the worse rail | `signoff` ir | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: 258 rules run, no marker outside the classes that stock blocks break; LVS: no open, short or unlabelled port, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs | met |
| change after freeze | flavour swaps only, no cell moved, no wire changed | 11,254 cells resized, 0 added, removed or moved, 0 nets rerouted; logic, pins, outline, clock tree, placement and M1 to M9, V0 to V9 kept | `signoff` frozen | met |
| scan | eight chains, all flops | 8 chains of 1,174 or 1,175 flops, one lockup latch, shift simulated through each on the netlist of 1.2 | `make scan-shift` | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle | `make fourstate` | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. The figures of
R16 are in `runs/signoff.csv` under the three configurations' names, and `runs/r16_leakage_eco.rst`
is the run record. `doc/releases.rst` describes each release and what it changed.

## Open

- The leakage goal of release 1.2 (0.603 mW) is out of reach of a flavour swap and pending, with
  1.1779 mW in R16. Even every standard cell in RVT, timing ignored, leaves 1.167 mW (project's own
  report at TT). Only lower-leakage SRAMs could reach it.
- The rebuild does not always repeat. The route stage repeated bit for bit from one tree-stage
  database, with eight threads on 15 or 6 cores, but one of six tree-stage runs on this machine
  (R15's) stored four nets of its hold buffers in another order, with the same DEF, and the
  detailed router then gave different routes. R16 repeated R14's 1.0 figures (setup +7.07 ps, hold
  +2.41 ps, 124 ECO buffers) where R15 had +11.51 and +2.91 ps. Release 1.1 as signed off in R15
  therefore differs from the 1.1 database of R16 (five delay cells where R15 had eight), from which
  1.2 was made. A route stage that reads its start through a DEF round trip would fix the order,
  but it changes the flow of 1.0, which is kept.
- After the leakage ECO, 573 setup endpoints at SS are within 20 ps of the clock (9 before) and
  the worst is +6.94 ps, on a rotator stage's adder. The chip's flat timing has read slack inside
  such a block 4 to 6 ps worse than the block alone.
- The ECO's round that takes swaps back after a miss has not run on a real miss.
  `repair_timing -recover_power` could not be used (it crashed without global routes, and changed
  wires with them).
- Two mutants survive the bench: the reference window's lane register loaded outside a request
  (`rtl/cal_refmem.v`) and the target's completion left enabled during the cal reset
  (`rtl/cal_cfg_target.v`). `tb/README.rst` gives why no test at the ports can tell either from
  the design.
- The ECO stage inside the 1.0 flow (`make eco`) repairs in `func` only. No ECO has reached its
  retry after DRT-1231, which therefore has never run.
- The ASAP7 technology LEF has no antenna rules, so sign-off's antenna check has nothing to judge.
  The SRAMs have no drawn layout: DRC and LVS take them as their LEF pins, the GDS holds them as
  empty cells, and the references' abstract is a run-time copy with via access at the turned pins.
- The scan shift simulation has no delays, so shift timing rests on the `shift` mode STA alone.
  There is no TT timing model, and the SS and FF SPEF come from one set of extraction rules.
- The own leakage report weights each state of a cell evenly, so its standard-cell figures are
  about 13% under sign-off's, which uses the workload.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, GNU make and GNU time, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, used in place. Nothing of the platform is copied into the
repository.

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `rtl/sram/` the project's models of the three macros |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finish scripts |
| `eco/` | the hold ECO of release 1.1 and the leakage ECO of release 1.2, each on a copy of the release before |
| `scripts/` | the project's own checks and run-record reports, and the CI and sign-off steps |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1 and 1.2, their shared settings, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and budgets, design review, releases, integration notes and the Liberty comparison |
| `runs/` | the run table, a record of each run that decided something, the sign-off figures and the stage manifest |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, reads both ECO configurations, runs `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan and scan check on the placed database and `signoff run
--early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes:

    make synth floorplan pdn place cts route eco final gds THREADS=8

The ECOs, each on a copy of the database before it, with their streams. The hold ECO stops when
every endpoint has 5 ps of hold at SS and FF and 5 ps of setup at SS in both modes. The leakage
ECO swaps flavours while setup at SS and hold at SS and FF keep 5 ps (`ECO_SETUP_TARGET`,
`ECO_HOLD_TARGET`, with `ECO_SWAP_GUARD` added when it decides), takes swaps back where a
measurement misses, and fails after three rounds with a miss left:

    make hold-eco hold-eco-gds leakage-eco leakage-eco-gds THREADS=8

The whole sign-off, from the sources to GDS: the flow, both ECOs, `signoff run` on all three
configurations, the views of the leakage ECO's database and their read-back check, the reports
for the run record (including `make leakage-report`), the project's own checks on the leakage
ECO's database and netlist (scan shift through all eight chains, four-state reset simulation,
block figures, latency on the routed netlist), the integration figures, the layout picture and the
stage times. Each step runs even when an earlier one failed, and the last line counts them. With
`RECORD=1` it renews `runs/signoff.csv` and `runs/stage_manifest.tsv`. It took 136 minutes
on 8 threads and up to 12.6 GB in run R16:

    make signoff THREADS=8 RECORD=1 RUN_NAME=R16

`make stage-manifest-check` compares a build with `runs/stage_manifest.tsv` and names the first
stage that differs. `build/` is best made a link to a cache folder outside the checkout, and a
sign-off run should start from an empty one.
