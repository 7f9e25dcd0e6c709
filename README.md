# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block of release 1.1, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the hold ECO's database (`build/flow/08_hold_eco.odb`) of run R15 (release 1.1,
commit 9f77e54), drawn by `flow/layout_boxes.tcl` and `flow/layout_image.py` (`make image`). The
eight delay cells of the ECO are too small to see at this scale.

## Status

**Release 1.1, signed off.** Commit 9f77e54 was built from a fresh clone, with `build/` linked to
an empty cache folder, by one `make signoff THREADS=8 RECORD=1 RUN_NAME=R15` (run R15): the flow
of release 1.0 to its final database and GDS, the hold ECO on a copy of that database
(`eco/hold_eco.tcl`), `signoff run` on both configurations, the hand-off views from the ECO's
database and their read-back check, the reports for the run record and the project's own checks
on the ECO's database and netlist. `signoff run` ended `SIGNOFF PASS jiangxi_cal: 28 passed` on
the 1.0 database and `SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed` on the ECO's (frozen check
included), both configurations wrote their figures to `runs/signoff.csv`, and all 18 steps passed
(`signoff: 18 passed, 0 failed`). `signoff run --release` on R15's build then ended `SIGNOFF
PASS jiangxi_cal: 29 passed` and `SIGNOFF PASS jiangxi_cal_hold_eco: 30 passed`, each with its
record check against the figures just written, so no release bar is open. The RTL is frozen with a latency of 30
cycles (specification, section RTL freeze); release 1.1 changes no RTL, test or flow stage of 1.0.
No item is pending. The figures are those of the ECO's database in R15; what is closed and what
is open:

| Target (from the specification) | Goal | Measured | Run | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload`, R15 | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload`, R15 | met |
| latency, last beat of a subband to its first estimate | exactly 30 (locked at RTL freeze) | 30 on every subband, on the RTL and on the ECO's routed netlist | bench, `make netlist-latency`, R15 | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload`, R15 | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 9 runs, also on both netlists (gatesim), R15 | met |
| coverage of lines and branches | 90% | 99.3% and 97.7% | `signoff` coverage, R15 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants, R15 | met, two survivors argued equivalent at the ports |
| placed cells | about 52,000, ceiling 104,000 | 49,709 standard cells and 3,316 taps (44,325 logic cells as sign-off counts them) | `make block-figures`, R15 | met |
| die area | at most 34,400 um2 (goal, locked at RTL freeze) | 291.60 x 116.64 um, 34,012 um2, 2.5:1 | `signoff` goals, `make block-figures`, R15 | met |
| utilization | 54% at the first floorplan | 56.7% routed | `make block-figures`, R15 | met |
| setup at SS, `func` and `shift` | 0 ps; 5 ps in the ECO's configuration (goal) | +11.5 ps in `func`, +595 ps in `shift` | `signoff` slack and goals, R15 | met |
| hold at SS and FF, `func` and `shift` | 0 ps; 5 ps in the ECO's configuration (goal) | +8.5 ps at FF, +23.1 ps at SS, the same in both modes | `signoff` slack and goals, R15 | met |
| port registers from their mean clock arrival | 5% of the period (40.7 ps) in sign-off; 30 ps our own aim | 20.2 ps at SS, 16.5 at TT, 14.4 at FF | `signoff` clocks, R15 | met |
| clock slew at the registers | 60 ps at TT | 53.0 ps | `signoff` clocks, R15 | met |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical, R15 | met |
| SLVT share | at most 32% of cells | 434 cells, 0.87% | `make block-figures`, R15 | met |
| routing | M1 to M7, no marker, no open or short | 340 mm of wire, 513,302 vias, no router marker, open or short, nothing above M7 | `signoff` routing, R15 | met |
| static IR drop | at most 3% per rail | 0.70% (4.9 mV) on the worse rail, at 65.1 mW | `signoff` ir, R15 | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: no marker outside the 17 rules that stock blocks break, in 72 of 360 windows; LVS: every pin and port on its net, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs, R15 | met |
| change after freeze | only cells in the gaps, only touched nets rerouted | 8 cells added, 0 removed, resized or moved, 16 nets rerouted; logic, pins, outline, clock tree and placement kept | `signoff` frozen, R15 | met |
| hold cells | no target (R09 had 9,674 buffers) | 753 delay cells before routing, 110 buffers in the ECO stage of 1.0, 8 `HB1xp67` delay cells in the hold ECO | `make signoff` logs, R15 | met |
| scan | eight chains, all flops | 8 chains of 1,174 or 1,175 flops, one lockup latch, shift simulated through each on the ECO's netlist | `make scan-shift`, R15 | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle | `make fourstate`, R15 | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. The figures of
R15 are recorded in `runs/signoff.csv` under both configurations' names, and
`runs/r15_hold_eco.rst` gives the cause of 1.0's hold gap, the ECO, its figures before and after,
its reading against sign-off's at every endpoint, the ten worst hold paths after it and the run's
stage times.

## Release 1.1

Release 1.1 is commit 9f77e54 with the run R15 that it gave: release 1.0 with a hold ECO, a change
after freeze with no RTL, test or flow change. `make` still builds the 1.0 database; `make
hold-eco` copies its `07_final.odb` and writes `build/flow/08_hold_eco.{odb,def,v,spef}`, from
which the views, the GDS (`make hold-eco-gds`) and the ECO's sign-off configuration
(`signoff/jiangxi_cal_hold_eco.toml`, with the 1.0 database as its frozen start and the 5 ps
goals for setup and hold) are made.

- **Cause of 1.0's hold gap.** The ECO stage of 1.0 repaired hold with `repair_timing`, which
  times the nets that it creates or splits with its placement estimate, not with the SPEF of the
  routed block. At the sum-bank write data `u_sum3.u_macro/wd_in[48]` it read its buffer at
  +13.7 ps and left the path, which routed and extracted read +2.4 ps: the estimate loaded the two
  split nets with 1.7 and 2.4 fF too much, 11.3 ps of delay in all. The two-corner session itself
  reads what the one-corner report reads, line for line. The hold ECO therefore decides on
  extracted parasitics after every round, one corner and mode a session.
- **What changed.** 8 `HB1xp67` delay cells (no buffer): seven at SRAM write data, one at a scan
  input; legalized into the gaps with no cell of 1.0 moved, 16 nets rerouted with no router
  marker, in one round. Hold at FF went from +2.91 to +8.50 ps (worst endpoint now
  `u_sum3.u_macro/wd_in[2]`, which lost 1.95 ps of coupling when a neighbour was rerouted), setup
  at SS stayed +11.51 ps, and the endpoints under 10 ps of hold at FF went from 8 to 1.

  | Endpoint group | Endpoints | Worst hold at FF, 1.0 / 1.1 (ps) | Under 10 ps at FF, 1.0 / 1.1 |
  |---|---|---|---|
  | SRAM write data | 459 | 2.91 / 8.50 | 7 / 1 |
  | SRAM address and controls | 93 | 10.23 / 10.23 | 0 / 0 |
  | flop scan inputs | 9,395 | 9.50 / 10.02 | 1 / 0 |
  | flop data inputs | 9,389 | 10.21 / 10.21 | 0 / 0 |
  | clock-gate enables | 35 | 95.40 / 95.40 | 0 / 0 |
  | output ports | 107 | 51.52 / 51.52 | 0 / 0 |

  Hold at SS did not change (+23.05 ps). The 1.0 figures here are those of the database that R15
  rebuilt, which is not R14's: from detailed routing on, this machine gave setup +11.51 and hold
  +2.91 ps where R14 had +7.07 and +2.41 ps (the stages before it repeated R12's figures; the
  cause was not traced).
- **The ECO's timing against sign-off's.** At every one of the 19,483 setup and 19,478 hold
  endpoints, in both modes at SS and FF, the ECO's last measurement and sign-off differ by at most
  0.005 ps, the rounding of the flow's figures.
- **Views.** The views, `doc/integration.rst` and `doc/liberty_comparison.rst` come from the ECO's
  database. The Liberty views agree with sign-off within 0.8 ps at every port and corner.
  Generated documents name the run when `RUN_NAME` is given, and otherwise the commit.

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

Its hold gap at FF (+2.4 ps at `u_sum3.u_macro/wd_in[48]`, below the block's own 5 ps) and the
unknown cause of it are closed by release 1.1.

## Open in release 1.1

- Hold at FF is +8.5 ps, at the write data `u_stream.u_sumbank.u_sum3.u_macro/wd_in[2]`, whose
  SRAM's typical-only view asks 50 ps of hold; four of the ten worst hold paths end at SRAM write
  data, all but the first at 10 ps or more. The chip's flat timing has read hold inside such a
  block 4 to 6 ps worse than the block alone, which leaves about 2.5 ps here.
- Setup at SS is +11.5 ps, on register read-back paths into `u_control.response_rdata`, which
  lose up to 24 ps from the global-route estimate to extraction (run R11).
- The rebuild of 1.0 repeated its figures on one machine (R13 and R14) but not on another: R15's figures matched R14's up to global routing and differed from detailed routing on, slack with them (setup
  +11.51 against +7.07 ps, hold +2.91 against +2.41 ps). The cause was not traced.
- Two mutants survive the bench: the reference window's lane register loaded outside a request
  (`rtl/cal_refmem.v`) and the target's completion left enabled during the cal reset
  (`rtl/cal_cfg_target.v`). `tb/README.rst` gives, with the mutated lines, why no test at the
  ports can tell either from the design.
- The ECO stage inside the 1.0 flow (`make eco`) still repairs in `func` only and lets misses
  pass; the hold ECO of 1.1 measures both modes and fails after three rounds with a miss left.
  Neither has reached its retry after DRT-1231, which therefore has never run.
- The ASAP7 technology LEF has no antenna rules, so no antenna repair runs and sign-off's antenna
  check has nothing to judge. The SRAMs have no drawn layout: DRC and LVS take them as their LEF
  pins, the GDS holds them as empty cells, and the references' abstract is a run-time copy with via
  access at the turned pins, which the memory's provider must confirm (R06).
- The scan shift simulation has no delays, so shift timing rests on the `shift` mode STA alone.
  There is no TT timing model, and the SS and FF SPEF come from one set of extraction rules.
- The reference read data is captured in flops across the channel, not at the read pins as the
  plan had it (143 um from the far-end pin of `u_ref0`), with +404 ps of setup to spare (R12).
- The ECO's comparison with sign-off at every endpoint and its hold table by endpoint group
  (`make endpoints-vs-signoff-hold-eco`, `make hold-groups-hold-eco`) joined `make signoff` after
  the release commit; their R15 figures come from the same scripts run by hand on R15's build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `rtl/sram/` the project's models of the three macros |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finish scripts |
| `eco/` | the hold ECO of release 1.1 on a copy of the 1.0 database, and the scratch timing sessions that found the cause of 1.0's hold gap |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, block figures, latency on a netlist, the view checks and comparisons, the run-record reports (flow against sign-off, also at every endpoint, hold by endpoint group, known-risk paths, clock figures, stage times), and the CI and sign-off steps |
| `signoff/` | the sign-off configurations of the 1.0 database (`jiangxi_cal.toml`) and of the hold ECO's (`jiangxi_cal_hold_eco.toml`), and the locked limits |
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

The hold ECO of release 1.1 on a copy of the final database, and its stream; it stops when every
endpoint has 5 ps of hold at SS and FF and 5 ps of setup at SS in both modes
(`ECO_HOLD_TARGET`, `ECO_SETUP_TARGET`, with `ECO_GUARD` added when cells are chosen), and fails
after three rounds with a miss left. Its reports are in `build/flow/reports/hold_eco/`:

    make hold-eco hold-eco-gds THREADS=8

The whole sign-off, from the sources to GDS: the 1.0 flow and its `signoff run` (beside the hold
ECO, on half the threads), the hold ECO and its `signoff run`, the hand-off views of the ECO's
database in `build/flow/views/` and their read-back check, the reports for the run record (`make
flow-vs-signoff`, `flow-vs-signoff-hold-eco`, `endpoints-vs-signoff-hold-eco`,
`hold-groups-hold-eco`, `risk-paths`, `clock-report`, `liberty-compare`),
the project's own checks on the ECO's database and netlist (scan shift through all eight chains,
four-state reset simulation, block figures, latency on the routed netlist), the integration
figures, the layout picture and the stage times. Each step runs even when an earlier one failed,
and the last line counts them. It took 114 minutes on 8 threads and up to 12.4 GB in run R15,
which ran 18 steps, without the two endpoint reports (a few seconds each):

    make signoff THREADS=8 RECORD=1 RUN_NAME=R15   # RECORD=1 renews runs/signoff.csv

Without `RUN_NAME`, the generated documents are labelled with the commit.

`build/` is best made a link to a cache folder outside the checkout, and a sign-off run should
start from an empty one.
