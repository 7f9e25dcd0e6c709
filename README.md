# Jiangxi-CAL

Jiangxi-CAL is the per-subband element calibration engine of a hybrid-beamforming mmWave radio
SoC. It takes the FFT's loopback pilots of four RF chains of 32 elements, two subcarriers a cycle,
despreads them against a stored reference, sums them per element and subband, turns each sum into
a phase and magnitude with a 16-stage rotator, and fits a line of phase against frequency for
every element. Each element gets a 6-bit true-time-delay code and a 6-bit phase code. It is one
flat block, `jiangxi_cal`, on ASAP7 at 1.2288 GHz (`clk_cal`, 813.8 ps) with a register port on
`clk_cfg` (200 MHz), nine SRAM macros and a fixed latency of 30 cycles.

![Placed block, 291.6 x 116.6 um: references along the south and north edges, sum banks and fit words to the east; green flops, blue logic, red pins, orange M7 supply straps](doc/images/jiangxi_cal_placed.png)

The picture is the placed database of run R02 (commit 9af2f38), drawn by `flow/layout_boxes.tcl`
and `flow/layout_image.py`.

## Status

**Not signed off.** The design is placed and globally routed with no overflow, but detailed
routing stops in pin access on one pin of each rotated reference macro (run R04), so there is no
routed database, GDS or full sign-off run yet. What is closed and what is open:

| Target (from the specification) | Goal | Measured | Run, commit | State |
|---|---|---|---|---|
| subcarriers per cycle | 2.0 | 2.0 | bench `test=workload`, 0ec865c | met |
| load at four chains of 491.52 Msps | 80% | 80.5% | bench `test=workload`, 0ec865c | met |
| latency, last beat of a subband to its first estimate | at most 33, fixed | 30 on every subband at P = 1, 2 and 8 | bench, 0ec865c | met on RTL; not yet on a routed netlist |
| codes after a burst's last beat | at most 4,096 cycles | 1,036 | bench `test=workload`, 0ec865c | met |
| bit-exact against the model | all records | all estimate and code records and the sum and fit words read back | bench, 9 runs, 0ec865c | met |
| coverage of lines and branches | 90% | 99.3% and 97.7% | `signoff --only coverage`, 0ec865c | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants`, e3dde4d | met, two survivors listed below |
| placed cells | about 52,000, ceiling 104,000 | 47,538 after placement (69b32bd), 53,125 after the tree (R05) | CI, R05 | met |
| outline | 2.5:1 at 54% starting utilization | 291.60 x 116.64 um, 54.9% at the floorplan | R02 | met |
| setup at SS, 0.63 V, 100 C, `func` | 0 ps at sign-off | -4.6 ps placed from a clean checkout of 69b32bd (CI, 8 threads; -0.3 ps in R02 at 9af2f38); -10.6 ps after the tree (R05) | R02, R05, CI | open: no extracted timing yet |
| hold at SS and FF | 0 ps | +9.4 ps at FF after the tree's repair (R05), +10.1 ps after global route (R03) | R03, R05 | open: no extracted timing yet |
| SLVT share | at most 32% of cells | 1.0% after global route | R03 | met at global route |
| fanout | at most 24 | no violation at placement | R02 | met at placement |
| routing layers | M1 to M7, nothing on M8 or M9 | flow settings and the placed database | `scripts/check_floorplan.tcl`, R02 | met so far |
| static IR drop | at most 3% per rail | not run | | open |
| DRC, LVS | no class beyond a stock block's | not run | | open: blocked by routing |

Every timing figure rests on the fakeram macros' typical-only views with a 10% derate, so
figures that touch the macros are estimates. The design is flat, so flat timing across a
hierarchy does not apply. Scan shift simulation, the four-state reset simulation and the latency
on the routed netlist have not been run, because there is no routed netlist yet.

Known weaknesses:

- Detailed routing cannot reach `rd_out[0]` of either reference macro (DRT-0073, run R04).
- Two mutants survive the bench: the reference window's lane register loaded outside a request
  (`rtl/cal_refmem.v`), which the ports cannot show because the address is stable before the
  request crosses, and the target's completion left enabled during the cal reset
  (`rtl/cal_cfg_target.v`), which only moves an access by one cycle. No test tells them apart
  from the design yet. A third (the port half's address capture enabled in every cycle) is now
  caught by a sweep in `test=reset_both`.
- The clock pin drives the first tree buffer about 140 um away (168 ps at SS), and the tree shows
  about 250 ps of setup skew between a shadow-enable register and its clock gate (R03, R05).
- The `fft_*` port registers are clocked about 60 ps after the register that the port budgets
  count from, which sign-off's port-register check is expected to fail (R05).
- The `scan_in` budget in `func` was cut from 400 to 200 ps after R03; no run has confirmed it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `rtl/sram/` the project's models of the three macros |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finish scripts |
| `scripts/` | the floorplan and scan check, and the CI steps |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and budgets, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.
Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, regenerates the test cases and compares them with the committed
ones, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and
scan check on the placed database and `signoff run --early` on it. The last line counts the steps.

The flow, stage by stage; each stage saves its database in `build/flow/` and runs again only when
the content of its inputs changes:

    make synth floorplan pdn place cts route final gds THREADS=8

`build/` is best made a link to a cache folder outside the checkout.
