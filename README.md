# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Routed block, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue cells and fill, red pins, M7 supply straps](doc/images/jiangxi_cal_routed.png)

The picture is the routed database of run R09 (commit f7c05f3), drawn by `flow/layout_boxes.tcl`
and `flow/layout_image.py`.

## Status

**Signed off.** Commit f7c05f3 was built to GDS in a second checkout (every stage run afresh
except synthesis, taken over from a build with the same content key), and `signoff run`
gave SIGNOFF PASS on it (28 checks passed in both modes at SS, TT and FF; antenna, levels,
faults, frozen and rebuilt had nothing to judge), run R09. On the same build, `make signoff`
then ran as one command: flow and views were current by their content keys, `signoff run` gave
SIGNOFF PASS with 29 checks (the record check now compared against `runs/signoff.csv`), and the
scan shift, four-state, block-figure and netlist-latency checks passed (7 of 7 steps). No
`make signoff` has yet run from a fresh clone in one go. The RTL is frozen with a latency of 30 cycles (specification, section RTL freeze).
What is closed and what is open:

| Target (from the specification) | Goal | Measured | Run, commit | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload`, R09 | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload`, R09 | met |
| latency, last beat of a subband to its first estimate | at most 33, fixed | 30 on every subband, on the RTL and on the routed netlist | bench, `make netlist-latency`, R09 | met |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload`, R09 | met |
| bit-exact against the model | all records | every estimate and code record, sum and fit words read back | bench, 9 runs, also on both netlists (gatesim), R09 | met |
| coverage of lines and branches | 90% | 99.3% and 97.7% | `signoff` coverage | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants, R09 | met, two survivors listed below |
| placed cells | about 52,000, ceiling 104,000 | 58,519 placed (44,325 logic cells as sign-off counts them) | `make block-figures`, R09 | met |
| outline | 2.5:1 at 54% starting utilization | 291.60 x 116.64 um, 54.9% at the floorplan, 58.5% routed | `make block-figures`, R09 | met |
| setup at SS, `func` and `shift` | 0 ps | +5.2 ps at SS in `func` (worst of both modes), +596 ps in `shift` | `signoff` slack, R09 | met |
| hold at FF, `func` and `shift` | 0 ps | +2.8 ps at FF, both modes | `signoff` slack, R09 | met, narrow |
| port registers, clock slew | within 30 ps of the mean, 60 ps at TT | port registers within 29.2 ps of the mean, clock-pin slew 53.0 ps at TT, insertion 340 ps at SS | `signoff` clocks, R09 | met, narrow on port skew |
| slew, capacitance, fanout | Liberty's limits, fanout 24 | no violation at SS, TT or FF | `signoff` electrical, R09 | met |
| SLVT share | at most 32% of cells | 617 cells, 1.05% | `make block-figures`, R09 | met |
| routing | M1 to M7, no marker, no open or short | 328 mm of wire, 542,915 vias, no router marker, open or short, nothing above M7 | `signoff` routing, R09 | met |
| static IR drop | at most 3% per rail | 0.66% (4.6 mV) on the worse rail, at 65.1 mW | `signoff` ir, R09 | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: no marker outside the classes a stock block breaks, in 72 of 360 sampled windows; LVS: every pin and port on its net, traced (ASAP7 has no LVS deck) | `signoff` drc, lvs, R09 | met |
| scan | eight chains, all flops | 8 chains of 1,174 or 1,175 flops, one lockup latch, shift simulated | `make scan-shift`, R09 | met |
| reset | no control output unknown after reset | `est_valid`, `cfg_ack`, `cfg_error` known in every cycle | `make fourstate`, R09 | met |

Every timing, power and drop figure rests on the fakeram macros' typical-only views (with a 10%
derate on timing) and on `power.macro_mw` for their power, so figures that touch the macros are
estimates. The design is flat, so flat timing across a hierarchy does not apply. No item is
pending. Run R09 was built in a second checkout of the same commit, and its figures are recorded
in `runs/signoff.csv`. Hold (+2.8 ps) and port-register skew (29.2 of 30 ps) pass with little
room, so a change anywhere in the flow can move them back over.

Known weaknesses:

- Two mutants survive the bench: the reference window's lane register loaded outside a request
  (`rtl/cal_refmem.v`), which the ports cannot show because the address is stable before the
  request crosses, and the target's completion left enabled during the cal reset
  (`rtl/cal_cfg_target.v`), which only moves an access by one cycle. No test tells them apart
  from the design yet.
- The clock pin drives the first tree buffer about 140 um away (168 ps at SS in R05).
- The flow's own final report (`flow/finish.tcl`) extracts parasitics but never writes and
  reads them back per corner, so its figures carry no wire load (setup +70.0 ps, hold -23.0 ps
  in R09, against +5.2 and +2.8 ps at sign-off); only sign-off's figures are used. In flow
  sessions with both corners loaded, port-path hold at FF also reads about 11 ps better than
  sign-off does.
- `make eco` (`flow/eco.tcl`) repairs on extracted parasitics and reroutes only changed nets. On
  the R07 database it took setup from -7.5 to +7.8 ps, hold from -5.5 to +5.0 ps and slews from
  13 to 0 (an earlier version of the script); on the R09 database it found nothing to repair.
  It is not in the default chain, and its DRT-1231 retry has never been exercised.
- Hold repair on the global routes puts in about 5,700 buffers, most of them on scan paths
  (R08), which cost 27 ps of setup on the flow's estimate.
- The ASAP7 technology LEF has no antenna rules, so no antenna repair runs and sign-off's antenna
  check has nothing to judge. The SRAMs have no drawn layout: DRC and LVS take them as their LEF
  pins, and the references' abstract is a run-time copy with via access at the pins (R06).
- The scan shift simulation has no delays, so shift timing rests on the `shift` mode STA alone.
- The hand-off Liberty models have no max transition or capacitance limits, and the SS and FF
  SPEF come from one set of extraction rules.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `rtl/sram/` the project's models of the three macros |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finish scripts |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, block figures, latency on a netlist, and the CI and sign-off steps |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and budgets, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.
Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and
scan check on the placed database and `signoff run --early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes:

    make synth floorplan pdn place cts route final gds THREADS=8

The whole sign-off, from the sources to GDS, every check of `signoff` in both modes, the
project's own checks (scan shift through all eight chains, four-state reset simulation, block
figures, latency on the routed netlist) and the hand-off views in `build/flow/views/`:

    make signoff THREADS=8            # RECORD=1 also renews runs/signoff.csv

`build/` is best made a link to a cache folder outside the checkout.
