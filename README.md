# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block of release 1.5, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the bridge ECO's database (`build/flow/12_bridge_eco.odb`) of run R20 (release
1.5, commit 2eaed46), drawn by `flow/layout_boxes.tcl` and `flow/layout_image.py` (`make
image`). `doc/images/bridge_eco_zoom.png` (`make bridge-zoom`) shows the five
cells that release 1.5 added and the two start cells whose inputs it rewired in magenta, with
5 um around them, and `doc/images/window_eco_zoom.png` and `doc/images/clamp_eco_zoom.png` the
cells of releases 1.4 and 1.3.

## Status

**Release 1.5, signed off.** Commit 2eaed46 was built from a fresh clone by one `make signoff
THREADS=8 RECORD=1 RUN_NAME=R20` (run R20, 175 minutes on 8 threads, up to 12.6 GB),
with `build/` linked to a cache folder that held the stages from synthesis to the clock tree of
an earlier build on this machine at the same inputs (the clock tree stage's database from a
second run of that stage, see Open). The run built the route and every later stage itself: the
flow of release 1.0 from the route on, the hold ECO of 1.1, the leakage ECO of 1.2, the clamp ECO
of 1.3, the window ECO of 1.4 and the bridge ECO of 1.5, each on a copy of the database before
it, `signoff run` on all six, the views and the project's own checks on the bridge ECO's
database. All 56 steps passed. `signoff run` ended `SIGNOFF PASS` on every configuration: `jiangxi_cal` 28 passed, and `jiangxi_cal_hold_eco`, `jiangxi_cal_leakage_eco`,
`jiangxi_cal_clamp_eco`, `jiangxi_cal_window_eco` and `jiangxi_cal_bridge_eco` 29 passed each, with the figures of 1.0 to 1.4 in
`runs/signoff.csv` unchanged from R19. `signoff run --release` on R20's build ended `SIGNOFF PASS
jiangxi_cal: 29 passed`, and 30 passed on `jiangxi_cal_window_eco` and on
`jiangxi_cal_bridge_eco`, every record check agreeing with `runs/signoff.csv` (22 of 22 items).
The release runs of 1.1 to 1.3 did not end on R20's build (`runs/r20_bridge_eco.rst`); R19's
passed on the same databases.
`signoff lock` passes with `tb/` unchanged. Every stage up to `11_window_eco` has R19's hash
(`make stage-manifest-check` in the run), so releases 1.0 to 1.4 and their figures are those of
R19, and the run's manifest adds `12_bridge_eco`.

Release 1.5 removes a defect that every earlier release has at the register bridge. With both
resets at their minimum lengths, the bridge's `clk_cal` half left its reset before the port half
had cleared its request level, and then executed the request in flight (an `ARM` armed the
engine, a setting or flip write kept its value), or at power-up whatever the port half's unreset
flops held. From 1.5 `rst_cfg_n` also enters a two-flop synchronizer on `clk_cal`, and the
`clk_cal` half starts no access while it is low (`doc/interface.rst`, Resets). The ports, the
register map and the `ID` (version 3) are those of 1.4. The change is a third patch
(`eco/bridge_eco.patch`, after those of 1.3 and 1.4) and a hand edit of the routed 1.4 netlist
(`eco/bridge_eco.tcl`): the two synchronizer stages beside the bridge's synchronized request, on
its clock leaf and after it in its scan chain, the inverter between them, and one gate at each of
the two gates where synthesis formed the start condition. No start cell moved and no cell needed mending. The equivalence check proves
the edit against the patched copy synthesized with the frozen recipe.

| Target (from the specification) | Goal | Measured in R20 (release 1.5) | Source | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload` | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload` | met |
| latency, last beat of a subband to its first estimate | exactly 30 (locked at RTL freeze) | 30 on every subband, on the patched RTL and on the routed netlist of 1.5 | bench, `make netlist-latency` | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload` | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 12 runs, also on the netlists (gatesim) | met |
| `STATUS` bit 15 (release 1.3) | as in the interface, section Register map | clamps at both ends, true 0 and 63, invalid fits, clear, clear in the event's cycle, `ABORT` before a clamped record, `rst_cfg_n` alone | bench runs `clamp`, `clamp_status` | met |
| accesses around a stream fault and `ID` version 3 (release 1.4) | as in the interface, section Accesses around a stream fault | a `STATUS`, `FIT`, `SUM` and `REF` read, a `REF` write and an `ARM` swept over every `clk_cal` cycle of the access at 813.8 ps and 1.0 ns: each acknowledged once within 8 `clk_cfg` cycles, with its effect before the fault's cycle and `cfg_error` without effect from it on; no hang in 24 offsets of the `FIT` window test; ID `0x4A43_0320` | bench runs `window_fault`, `registers`, `make window-hang` on the 1.5 copy | met |
| both resets against an access in flight (release 1.5) | as in the interface, section Resets, both together | both resets at their minimum lengths in every `clk_cal` cycle of an `ARM`, a `PILOTS` write and a `FLIP_DATA` write, falling together, with `rst_cal_n` 1 to 8 cycles later and one `clk_cfg` cycle earlier (1,080 points): `STATUS` 0x0000_0001 and reset values after every one | bench run `reset_both` | met |
| coverage of lines and branches | 90% | 99.3% and 97.8% | `signoff` coverage | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff` mutants | met, with survivors 18 (proved equivalent on 1.4), 108 (argued) and 101 (new in 1.5, argued) |
| placed cells | about 52,000, ceiling 104,000 | 49,743 standard cells and 3,316 taps | `signoff`, `make block-figures` | met |
| die area | at most 34,400 um2 (goal, locked at RTL freeze) | 291.60 x 116.64 um, 34,012 um2, 2.5:1 | `signoff` goals | met |
| setup at SS, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +5.88 ps in `func`, +550 ps in `shift` | `signoff` slack and goals | met |
| hold at SS and FF, `func` and `shift` | 0 ps; 5 ps in the ECO configurations (goal) | +10.00 ps at FF, +28.1 ps at SS | `signoff` slack and goals | met |
| cells added by the ECO (goal of 1.5) | at most the edit's 5 | 5 added, none removed, moved or resized | `signoff` frozen and goals | met |
| power at TT on the workload (goal of 1.5) | not above 1.4's 64.70211 mW by more than the edit's share, 64.7062 mW | 64.70600 mW | `signoff` power and goals | met (estimate) |
| leakage at TT (goal of 1.2, restated) | at most the SRAMs' 1.1601 mW and half of 1.1's standard cells, 1.1832 mW | 1.1779 mW on 1.2 to 1.5 | `signoff` power and goals | met |
| SLVT share | at most 32% of cells | 152 cells, 0.31% | `make block-figures` | met |
| port registers from their mean clock arrival | 5% of the period (40.7 ps) | 20.3 ps at SS, 16.5 at TT, 14.4 at FF | `signoff` clocks | met |
| clock slew at the registers | 60 ps at TT | 53.7 ps, at a register of the leaf that gained the two synchronizer stages (52.9 ps in 1.4) | `signoff` clocks, `make clock-report` | met |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical | met |
| routing | M1 to M7, no marker, no open or short | no router marker, open or short, nothing above M7 | `signoff` routing | met |
| static IR drop | at most 3% per rail | 0.70% (4.9 mV) on the worse rail | `signoff` ir | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: 258 rules run, no marker outside the classes that stock blocks break; LVS: no open, short or unlabelled port, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs | met |
| change after freeze | the edit only, no start cell moved | 5 cells added, none moved, resized or removed, 13 nets rerouted; pins, outline, placement and clock tree kept but for the two new registers | `signoff` frozen, equiv, rtl | met |
| scan | eight chains within 10%, all flops | 8 chains of 1,174 to 1,179 flops, one lockup latch, shift simulated through each on the netlist of 1.5 | `make scan-shift` | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle on the routed netlist of 1.5 (`12_bridge_eco.v`, four-state bench version 3); the same check fails on the routed netlist of 1.4 | `make fourstate` | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. The figures of
R20 are in `runs/signoff.csv` under the six configurations' names. `runs/r20_bridge_eco.rst` is
the run record of release 1.5, `runs/r19_window_eco.rst` that of 1.4, `runs/r17_clamp_eco.rst`
and `runs/r18_release.rst` those of 1.3, and `doc/releases.rst` describes each release and what
it changed.

## Open

- Releases 1.0 to 1.4 keep a defect at the register bridge, which 1.5 removes. With both resets
  at their minimum lengths, the bridge's `clk_cal` half can leave its reset before the port half
  has cleared its request level, and then executes the request in flight, or at power-up whatever
  the port half's unreset flops hold. The bench run `reset_both` of 1.5 fails on the 1.4 RTL
  (171 errors), and the four-state check fails on the routed 1.4 netlist. On those releases the
  chip avoids it by keeping `rst_cal_n` low until `rst_cfg_n` has been low for 4 `clk_cfg`
  cycles (`doc/integration.rst`, Known defect of releases 1.0 to 1.4).
- The new sweep of `reset_both` covers one request phase at each clock ratio, an idle engine and
  three writes (`ARM`, `PILOTS`, `FLIP_DATA`), with both resets at exactly their minimum lengths,
  falling together, with `rst_cal_n` 1 to 8 `clk_cal` cycles later or one `clk_cfg` cycle
  earlier, and only on falling `clk_cal` edges. Reads, window accesses, a streaming engine,
  longer resets and other overlaps are left to the random rounds of the same run. At a `clk_cal`
  period that divides 5 ns the request phase never moves, and the sweep relies on the run's own
  `clk_cfg` phase.
- Mutant 101 of sign-off's draw survives on 1.5, where 1.4 caught it: the load of the port half's
  held words stuck on (`accept` stuck at 1 in `cal_cfg_port`). The held words then follow the bus
  in every `clk_cfg` cycle, but the `clk_cal` half takes them only at the start of an access,
  while the master holds the bus stable, or within two `clk_cal` cycles after `rst_cfg_n` falls,
  before the port flops can have taken a new bus value. In 1.4 the stale request after both resets
  executed the bus that the master left during the reset, which showed the mutant. We read it as
  equivalent at the ports wherever two `clk_cal` cycles are shorter than one `clk_cfg` cycle, but
  this is argued only. A sweep of `rst_cfg_n` at a `clk_cal` period above 2.5 ns would show it, and
  the bench has none.
- The proofs of `make mutant-proofs` run on the 1.4 copy, as released. Release 1.5 changes
  `cal_cfg_target` and `cal_control`, which `m18_refmem`, `s1_control` and `f2_control` include,
  and they were not run on the 1.5 copy.
- The four-state check simulates the routed netlist without delays, with the kit's RVT cell models
  renamed for the LVT and SLVT cells (their Liberty functions and pins were compared once, not by
  the script). It applies both resets at their minimum lengths in one order and watches
  `est_valid`, `cfg_ack` and `cfg_error` for 600 `clk_cal` cycles, with one `PILOTS` write and
  read and one `ID` read. Other orders, single resets, stream traffic and scan mode are not
  simulated, and the SRAM models, which start unknown, are not read.
- The SDC's note on the asynchronous resets says that each reset pin feeds only the first stage
  of its own synchronizer. From 1.5 `rst_cfg_n` feeds the first stages of two, one on each clock.
  The bound of 800 ps and the missing hold check apply to both, but the note is not changed,
  since the SDC is an input of every released stage.
- Releases 1.0 to 1.3 keep two defects at the register port, which 1.4 removes. If an
  out-of-order beat raises `stream_fault` in the cycle in which an access executes and nothing
  else keeps the engine busy, a `FIT` window read hangs the port until `rst_cal_n` (no `cfg_ack`,
  and no further access, `ABORT` included, can start), and an `ARM` is acknowledged without error
  and then lost to the fault's clear. `make window-hang` on `rtl/` still fails (1 of 24 offsets
  hangs), and the bench run `window_fault` fails on the 1.3 copy. On those releases software
  avoids both by reading the `FIT` window and writing `ARM` only after a `STATUS` read has shown
  the engine idle with no `ARM` since, or only while no beats arrive, and by reading `STATUS`
  after every `ARM` (`doc/integration.rst`, Known defects of releases 1.0 to 1.3).
- The `FIT` reply of 1.4 is proved with no step argued by hand (`formal/README.rst`, 51 of 51
  tasks as expected), but the proof has limits. It holds for `CONTEXTS` = 32 and the fit macros'
  present arbitration, chains its module steps through ports that the runner checks in
  `jiangxi_cal.v` except one wire inside `cal_stream` (the sum bank's record spacing), and no
  cover reaches a chain end record, so the assumptions of the estimate step are shown to allow a
  reply but not a running fit meeting the next chain's records. The negative tasks of the chain
  spacing and fit bound steps fail on a freed setting or on a lemma, not on the main guarantee
  under legal settings.
- `cal_fit` sets `active` at a chain start and clears it when the last element of a chain leaves
  the code stage, and the start wins only in its own cycle. A chain start while the chain before
  is still in that stage would leave `estimate_busy` low while the fit runs, so an access could
  see the engine idle and a `FIT` read could wait for ever. `cal_estimate` alone reaches that
  state. In the block it cannot happen: chain end records lie at least 2,048 cycles apart and a
  busy fit lies at most 1,896 cycles past its chain end record (`f4_chains`, `f3_estimate`), a
  margin of 150 cycles that a change of the fit's arbitration or of `CONTEXTS` would have to keep.
- `window_fault` sweeps one kind of fault (a skipped index) at one place in the burst, early in
  chain 0 with no estimate or fit pending, with one request phase at each clock ratio. Its rule
  that every kind of access executes at the same offset as the `STATUS` read that finds the
  fault's cycle rests on the bridge carrying every request along the same path, which is read
  from the specification and not tested.
- The setup margin is thin: +5.88 ps at `est_data[37]` in 1.4 and 1.5 (+5.48 ps in 1.3) against
  the 5 ps goal, and 586 setup endpoints at SS lie within 20 ps in 1.5. The chip's flat timing has read slack
  inside such a block 4 to 6 ps worse than the block alone.
- The window ECO checks before its edit every endpoint behind the two idle gates against the
  AND2's 25 ps and the 5 ps target, but `response_rdata[8]` and the ID select's other endpoints
  only against 5 ps for the pin that the select gains, since the rewire adds no gate. Held to
  the gate's 25 ps, `response_rdata[8]` (+15.07 ps) would have stopped the ECO. The path that the
  rewire restores cannot be timed while its pin is tied, so it is first timed after the route
  (the endpoint stayed at +15.07 ps). No miss was left after the route, so the mend step did not
  run in 1.4.
- `runs/signoff.csv` does not carry `leakage_power_mw`. signoff's `--record` writes only its main
  figures, its release run fails any other recorded row (R17's first release run of 1.0 failed so),
  and a formula goal may not reuse that name. Each run's leakage stands in its `report.json`, in
  `doc/releases.rst` and in the run records.
- The rebuild does not always repeat. The tree stage sometimes stores nets in another order, and
  the detailed router then chooses other routes. R15's run did so, and so did the first build on
  this machine: its tree stage's netlist differed from R19's (the DEF did not), every later stage
  differed, and release 1.4 read 64.70303 mW, above the power goals of 1.3 and 1.4. A second run of
  the tree stage on the same placed database gave R19's database exactly, and R20 started from it.
  A route stage that reads its start through a DEF round trip would fix the order, but it changes
  the flow of 1.0, which is kept.
- Two mutants of sign-off's draw survive in 1.2 to 1.4 (`tb/README.rst` gives why no test at
  the ports tells them from the design), and three in 1.5, with 101 above. A second draw (`--seed 2`) left two more control survivors:
  `x_count == 17` stuck at 1 as the load condition of `x_center` in `cal_fit` (105), and
  `u5_pending` stuck at 0 in the unwrap's write request (106). Survivors 18 (`window_lane` in
  `cal_refmem`), 105 and 106 are proved equivalent at the ports from the first `clk_cal` reset on
  by `make mutant-proofs` on the 1.4 copy (`formal/README.rst`), so no test can catch them there.
  Survivor 108 (`cal_cfg_target`, an access completing in the first cycle of a `clk_cal` reset)
  is not equivalent: it shifts the reset sweeps by one offset, which the
  interface allows either way, and stays argued by reading only. The proofs hold for `CONTEXTS`
  = 32 with the `clk_cfg` half of the bridge free, say nothing of the cycles before the first
  reset, and chain module proofs by hand (four for 106, and a proof of the window replies for
  18). They also show that the unwrap's retry of a blocked write can never happen, so its logic
  is never exercised.
- `clamp_status` accepts either outcome for an `ABORT` whose write executes in the cycle just
  before the clamped record, which the interface allows. At a `clk_cal` period that divides 5 ns
  it cannot place its request and ends at its watchdog.
- The clamp ECO's mend step has run on real misses, but its failure path (a miss left after
  mending) has never run, in 1.3 or in 1.4. The window ECO's stop on an unexpected netlist was
  seen once (on the 1.2 database, which has no tie cell of 1.3), the clamp ECO's never. The
  leakage ECO's round that takes swaps back has not run on a real miss, and no ECO has reached its retry after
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
| `eco/` | the hold ECO of release 1.1, the leakage ECO of 1.2, the clamp ECO of 1.3, the window ECO of 1.4 and the bridge ECO of 1.5, each on a copy of the release before; the patches of 1.3 to 1.5 and their design files; `eco_common.tcl`, the procedures of the ECOs from 1.4 on |
| `scripts/` | the project's own checks and run-record reports, and the CI and sign-off steps |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.5, their shared settings, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and budgets, design review, releases, integration notes and the Liberty comparison |
| `formal/` | the proofs of the window replies of 1.4, the equivalence proofs of three mutation survivors, and their runner, all on the 1.4 copy |
| `sim/` | directed tests kept outside the sign-off bench: the `FIT` window test, which fails on releases 1.0 to 1.3 and passes from 1.4 on |
| `runs/` | the run table, a record of each run that decided something, the sign-off figures and the stage manifest |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, reads the five ECO configurations, runs `signoff run --only lock,design,bench,coverage,mutants`,
applies the patch of release 1.3 and runs its bench (`--only design,bench` of the clamp ECO's
configuration), applies the patches in order and runs the benches of releases 1.4 and 1.5 in the
same way, then the flow through placement, the floorplan and scan check on the placed database and `signoff
run --early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes:

    make synth floorplan pdn place cts route eco final gds THREADS=8

The ECOs, each on a copy of the database before it, with their streams. The hold ECO stops when
every endpoint has 5 ps of hold at SS and FF and 5 ps of setup at SS in both modes. The leakage
ECO swaps flavours while setup at SS and hold at SS and FF keep 5 ps (`ECO_SETUP_TARGET`,
`ECO_HOLD_TARGET`, with `ECO_SWAP_GUARD` added when it decides). The clamp ECO needs the patched
copy and its synthesis, edits the netlist, routes the changed nets, and mends a setup miss by
flavour or stops. The window ECO works the same way on the clamp ECO's database, with the second
patched copy, and the bridge ECO on the window ECO's database, with the third:

    make hold-eco hold-eco-gds leakage-eco leakage-eco-gds THREADS=8
    make clamp-copy clamp-synth clamp-eco clamp-eco-gds THREADS=8
    make window-copy window-synth window-eco window-eco-gds THREADS=8
    make bridge-copy bridge-synth bridge-eco bridge-eco-gds THREADS=8

The whole sign-off, from the sources to GDS: the flow, the five ECOs, `signoff run` on all six
configurations, the views of the bridge ECO's database and their read-back check, the reports for
the run records, the project's own checks on the bridge ECO's database and netlist with its design
file, four-state bench and chain report (scan shift through all eight chains, four-state reset
simulation on the routed netlist, block figures, latency on the routed netlist), the four-state
simulation of the routed 1.4 netlist, which must fail, the integration figures, the layout
pictures, the `FIT` window test on the 1.5 copy, the proofs, the check of the stages against the
committed manifest and the stage times. Each step runs even when an earlier one failed, and the last line
counts them. With `RECORD=1` it renews `runs/signoff.csv` and `runs/stage_manifest.tsv`. It took
175 minutes on 8 threads and up to 12.6 GB in run R20, which started from the tree stage:

    make signoff THREADS=8 RECORD=1 RUN_NAME=R20

`make window-hang` builds and runs the `FIT` window test on `rtl/`, where it fails as the known
defect of releases 1.0 to 1.3; `WINDOW_RTL=build/bridge/rtl` runs it on the 1.5 copy, where it
passes. `make fourstate FOURSTATE_NETLIST=... FOURSTATE_BENCH=...` runs the four-state reset
simulation on a gate-level netlist with the kit's cell models. `make mutant-proofs` runs, with SymbiYosys and yices, 4 tasks at a time, the proofs of the
window replies and the equivalence proofs of three of sign-off's mutation survivors on the 1.4
copy, and the control step of the `FIT` reply on the 1.3 copy, where it must fail
(`formal/README.rst`), in about 21 minutes. `make clamp-tables` writes
the clamp ECO's run-record tables from the build. `make
stage-manifest-check` compares a build with `runs/stage_manifest.tsv` and names the first stage
that differs. `build/` is best made a link to a cache folder outside the checkout, and a sign-off
run should start from an empty one.
