# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block of release 1.3, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the clamp ECO's database (`build/flow/10_clamp_eco.odb`) of run R17 (release 1.3,
commit 9bf49e3); R18 drew it again byte for byte at commit 2965104. It is drawn by `flow/layout_boxes.tcl` and `flow/layout_image.py` (`make image`). The
cells that release 1.3 added are drawn in magenta in `doc/images/clamp_eco_zoom.png` (`make
clamp-zoom`), which shows them with 5 um around.

## Status

**Release 1.3, signed off.** Commit 2965104 was built from a fresh clone, with `build/` linked to
an empty cache folder, by one `make signoff THREADS=8 RECORD=1 RUN_NAME=R18` (run R18, 124
minutes on 8 threads, up to 12.3 GB): the flow of release 1.0, the hold ECO of 1.1, the leakage
ECO of 1.2 and the clamp ECO of 1.3, each on a copy of the database before it, `signoff run` on
all four, the views and the project's own checks on the clamp ECO's database. All 36 steps
passed. `signoff run` ended `SIGNOFF PASS` on every configuration: `jiangxi_cal` 28 passed,
`jiangxi_cal_hold_eco`, `jiangxi_cal_leakage_eco` and `jiangxi_cal_clamp_eco` 29 passed each.
`signoff run --release` on R18's build ended `SIGNOFF PASS jiangxi_cal: 29 passed` and 30 passed
on each ECO configuration, every record check agreeing with `runs/signoff.csv`. `signoff lock` passes with `tb/` unchanged. R18 repeated R17 (commit 9bf49e3, whose
stage-manifest step failed) bit for bit: every stage hash, every sign-off figure and the layout
pictures are equal, so the figures below are those of R17 and R18 alike. The commits after
2965104 change docs and add proofs and a directed test; `make stage-manifest-check` at 91dd4a0
on R18's build found all 12 stages equal. Since R18 one functional defect has been found in every
release: a `FIT` window read can hang the register port (see Open).

Release 1.3 adds sticky `STATUS` bit 15 (`delay_clamped`), set when a code record leaves with a
clamped true-time-delay code, and `ID` version 2. The change is one patch (`eco/clamp_eco.patch`)
on a copy of the RTL, model, bench and cases, and a hand edit of the routed 1.2 netlist
(`eco/clamp_eco.tcl`): 4 scan flops beside the registers they extend, 12 gates and a tie cell,
with no start cell moved. The equivalence check proves the edit against the patched copy
synthesized with the frozen recipe. The router moved the wires of two start nets that the edit
loaded, four start paths fell under 5 ps, and the ECO took those four cells back to their 1.1
flavour in place. Release 1.2's leakage goal was restated after R16 on the part that a flavour
swap changes (`doc/releases.rst`), and 1.2 now passes sign-off.

| Target (from the specification) | Goal | Measured in R18 (release 1.3) | Source | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload` | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload` | met |
| latency, last beat of a subband to its first estimate | exactly 30 (locked at RTL freeze) | 30 on every subband, on the patched RTL and on the routed netlist of 1.3 | bench, `make netlist-latency` | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload` | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 11 runs, also on the netlists (gatesim) | met |
| `STATUS` bit 15 and `ID` version 2 (release 1.3) | as in the interface, section Register map | clamps at both ends, true 0 and 63, invalid fits, clear, clear in the event's cycle, `ABORT` before a clamped record, `rst_cfg_n` alone, ID | bench runs `clamp`, `clamp_status` | met |
| coverage of lines and branches | 90% | 99.3% and 97.8% | `signoff` coverage | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants | met, two survivors argued equivalent at the ports |
| placed cells | about 52,000, ceiling 104,000 | 49,737 standard cells and 3,316 taps | `signoff`, `make block-figures` | met |
| die area | at most 34,400 um2 (goal, locked at RTL freeze) | 291.60 x 116.64 um, 34,012 um2, 2.5:1 | `signoff` goals | met |
| setup at SS, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +5.48 ps in `func`, +550 ps in `shift` | `signoff` slack and goals | met |
| hold at SS and FF, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +10.00 ps at FF, +28.1 ps at SS | `signoff` slack and goals | met |
| cells added by the ECO (goal of 1.3) | at most the edit's 17 | 17, 0 removed or moved, 4 resized | `signoff` frozen and goals | met |
| power at TT on the workload (goal of 1.3) | not above 1.2's 64.6946 mW by more than the edit's 8 uW | 64.7021 mW | `signoff` power and goals | met (estimate) |
| leakage at TT (goal of 1.2, restated) | at most the SRAMs' 1.1601 mW and half of 1.1's standard cells, 1.1832 mW | 1.1779 mW on 1.2, 1.1779 mW on 1.3 | `signoff` power and goals | met |
| SLVT share | at most 32% of cells | 152 cells, 0.31% | `make block-figures` | met |
| port registers from their mean clock arrival | 5% of the period (40.7 ps) | 20.3 ps at SS, 16.5 at TT, 14.4 at FF | `signoff` clocks | met |
| clock slew at the registers | 60 ps at TT | 52.9 ps; 14.7 to 17.4 ps on the four leaves that gained a flop | `signoff` clocks, `make clock-report` | met |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical | met |
| routing | M1 to M7, no marker, no open or short | no router marker, open or short, nothing above M7 | `signoff` routing | met |
| static IR drop | at most 3% per rail | 0.70% (4.9 mV) on the worse rail | `signoff` ir | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: 258 rules run, no marker outside the classes that stock blocks break; LVS: no open, short or unlabelled port, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs | met |
| change after freeze | the edit only, no start cell moved | 17 cells added, 4 taken back to their 1.1 flavour, 0 moved, 50 nets rerouted; pins, outline, placement and clock tree kept but for the four new sinks | `signoff` frozen, equiv, rtl | met |
| scan | eight chains within 10%, all flops | 8 chains of 1,174 to 1,177 flops, one lockup latch, shift simulated through each on the netlist of 1.3 | `make scan-shift` | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle (patched four-state bench) | `make fourstate` | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. The figures of
R17 and R18 are in `runs/signoff.csv` under the four configurations' names.
`runs/r17_clamp_eco.rst` is the run record of the release and `runs/r18_release.rst` that of its
fresh-clone rebuild. `doc/releases.rst` describes each release and what it changed.

## Open

- A `FIT` window read can hang the register port until `rst_cal_n`, in every release so far. If
  an out-of-order beat ends streaming in the cycle before the read executes, the read sees the
  engine idle and opens the window, and the stream fault's clear then drops the unwrap's reply in
  the request cycle, so no `cfg_ack` comes and no other access can start. The `SUM` and `REF`
  windows reply in every case (`window_replies` in `formal/`). `make window-hang` sweeps the beat's offset
  against the read at the ports and fails: 1 of 24 offsets hangs (offset 10, `clk_cal` 1 ns,
  `clk_cfg` 5 ns). With the `FIT` reply line reset by `rst_cal_n` alone, a scratch copy of the RTL
  passed it, but that change is not in any release. Software can avoid the case by reading
  windows only while no beats arrive. A scratch proof, not committed, found the grant itself in the
  request cycle under one assumption that was argued, not proved (no chain completes while a fit
  runs).
- The setup margin of release 1.3 is thin: +5.48 ps at `est_data[37]` against the 5 ps goal,
  and 588 setup endpoints at SS lie within 20 ps (573 in 1.2). Rerouting the egress's buffered
  not-sending net with the event gate on it cost the `est_data` port flops 12 to 13 ps, and the
  ECO had to take four cells back to LVT. The chip's flat timing has read slack inside such a
  block 4 to 6 ps worse than the block alone.
- `runs/signoff.csv` does not carry `leakage_power_mw`. signoff's `--record` writes only its main
  figures, its release run fails any other recorded row (R17's first release run of 1.0 failed so),
  and a formula goal may not reuse that name. Each run's leakage stands in its `report.json`, in
  `doc/releases.rst` and in the run records.
- The rebuild does not always repeat. One of six tree-stage runs (R15's) stored four nets of its
  hold buffers in another order and the detailed router then gave other routes. R16 and R17
  repeated R14's figures. A route stage that reads its start through a DEF round trip would fix
  the order, but it changes the flow of 1.0, which is kept.
- Two mutants survive sign-off's draw, as in 1.2 (`tb/README.rst` gives why no test at the ports
  tells them from the design). A second draw (`--seed 2`) left two more control survivors:
  `x_count == 17` stuck at 1 as the load condition of `x_center` in `cal_fit` (105), and
  `u5_pending` stuck at 0 in the unwrap's write request (106). Survivors 18 (`window_lane` in
  `cal_refmem`), 105 and 106 are proved equivalent at the ports from the first `clk_cal` reset on
  by `make mutant-proofs` (`formal/README.rst`, 24 of 24 tasks as expected with the window proof, after R18), so no
  test can catch them. Survivor 108 (`cal_cfg_target`, an access completing in the first cycle
  of a `clk_cal` reset) is not equivalent: it shifts the reset sweeps by one offset, which the
  interface allows either way, and stays argued by reading only. The proofs hold for `CONTEXTS`
  = 32 with the `clk_cfg` half of the bridge free, say nothing of the cycles before the first
  reset, and chain module proofs by hand (four for 106, and a proof of the window replies for
  18). They also show that the unwrap's retry of a blocked write can never happen, so its logic
  is never exercised.
- `clamp_status` accepts either outcome for an `ABORT` whose write executes in the cycle just
  before the clamped record, which the interface allows. At a `clk_cal` period that divides 5 ns
  it cannot place its request and ends at its watchdog.
- The clamp ECO's mend step has run on real misses, but its failure path (a miss left after
  mending) and its stop on an unexpected netlist structure have never run. The leakage ECO's round
  that takes swaps back has not run on a real miss, and no ECO has reached its retry after
  DRT-1231.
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
(`$PYTHON_EXE`), Python 3, GNU make, GNU time and GNU patch, SymbiYosys (`sby`) with the yices solver for the proofs, and the ASAP7 platform of OpenROAD-flow-scripts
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
| `eco/` | the hold ECO of release 1.1, the leakage ECO of 1.2 and the clamp ECO of 1.3, each on a copy of the release before; the patch of 1.3 and its design file |
| `scripts/` | the project's own checks and run-record reports, and the CI and sign-off steps |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.3, their shared settings, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and budgets, design review, releases, integration notes and the Liberty comparison |
| `formal/` | the equivalence proofs of three mutation survivors of 1.3 and their runner |
| `sim/` | directed tests kept outside the sign-off bench, such as the `FIT` window test that fails |
| `runs/` | the run table, a record of each run that decided something, the sign-off figures and the stage manifest |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, reads the three ECO configurations, runs `signoff run --only lock,design,bench,coverage,mutants`,
applies the patch of release 1.3 and runs its bench (`--only design,bench` of the clamp ECO's
configuration), then the flow through placement, the floorplan and scan check on the placed
database and `signoff run --early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes:

    make synth floorplan pdn place cts route eco final gds THREADS=8

The ECOs, each on a copy of the database before it, with their streams. The hold ECO stops when
every endpoint has 5 ps of hold at SS and FF and 5 ps of setup at SS in both modes. The leakage
ECO swaps flavours while setup at SS and hold at SS and FF keep 5 ps (`ECO_SETUP_TARGET`,
`ECO_HOLD_TARGET`, with `ECO_SWAP_GUARD` added when it decides). The clamp ECO needs the patched
copy and its synthesis, edits the netlist, routes the changed nets, and mends a setup miss by
flavour or stops:

    make hold-eco hold-eco-gds leakage-eco leakage-eco-gds THREADS=8
    make clamp-copy clamp-synth clamp-eco clamp-eco-gds THREADS=8

The whole sign-off, from the sources to GDS: the flow, the three ECOs, `signoff run` on all four
configurations, the views of the clamp ECO's database and their read-back check, the reports for
the run records, the project's own checks on the clamp ECO's database and netlist with its design
file, four-state bench and chain report (scan shift through all eight chains, four-state reset
simulation, block figures, latency on the routed netlist), the integration figures, the layout
pictures and the stage times. Each step runs even when an earlier one failed, and the last line
counts them. With `RECORD=1` it renews `runs/signoff.csv` and `runs/stage_manifest.tsv`. It took
124 minutes on 8 threads and up to 12.3 GB in run R18:

    make signoff THREADS=8 RECORD=1 RUN_NAME=R18

`make window-hang` builds and runs the `FIT` window test on `rtl/` (`WINDOW_RTL` names another
copy) and fails on every release so far, as listed under Open. `make mutant-proofs` runs the equivalence proofs of three of sign-off's mutation survivors on the
patched copy with SymbiYosys and yices, 4 tasks at a time, in about 5 minutes. `make clamp-tables` writes
the clamp ECO's run-record tables from the build. `make
stage-manifest-check` compares a build with `runs/stage_manifest.tsv` and names the first stage
that differs. `build/` is best made a link to a cache folder outside the checkout, and a sign-off
run should start from an empty one.
