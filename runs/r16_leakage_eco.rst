R16: release 1.2, the leakage ECO on the 1.1 database
=====================================================

Release 1.1 (commit 9f77e54, run R15) closed with setup +11.5 ps at SS and hold +8.5 ps at FF,
every flop in LVT and most endpoints far from the worst slack. Release 1.2 trades that spare slack
for leakage: ``eco/leakage_eco.tcl`` (``make leakage-eco``) moves cells of the data paths to a
slower, less leaky threshold flavour in place, on a copy of ``08_hold_eco.odb``. This record gives
the repeatability of the rebuild first, then the ECO and the release run.

Repeatability of the rebuild
----------------------------

R15's rebuild of 1.0 matched R14 up to global routing and differed from detailed routing on
(setup +11.51 against +7.07 ps, 110 buffers in the ECO stage against 124). Every later release
starts from that rebuild, so the route stage was run twice more on R15's build, from its
``05_cts.odb``, on the machine of R15 and R16:

.. list-table::
   :header-rows: 1

   * - route run
     - threads
     - cores seen
     - wall time (s)
     - routed DEF (sha256)
     - after global route (estimate)
   * - R15's own route stage
     - 8
     - 15
     - 1,090
     - ``23d8c6ed…47fa9b1``
     - setup +10.0 ps, hold +8.0 ps, 49,591 cells
   * - A: ``make route THREADS=8``
     - 8
     - 15
     - 1,089
     - ``23d8c6ed…47fa9b1``
     - setup +10.0 ps, hold +8.0 ps, 49,591 cells
   * - B: ``taskset -c 9-14 make route THREADS=8``
     - 8
     - 6
     - 1,335
     - ``23d8c6ed…47fa9b1``
     - setup +10.0 ps, hold +8.0 ps, 49,591 cells

Runs A and B each started from copies of R15's databases up to ``05_cts.odb`` in a folder of its
own. The DEF and the netlist that OpenROAD writes of ``06_groute.odb`` and ``06_route.odb`` are the
same byte for byte in all three (``scripts/stage_manifest.py compare``).
Since the routed DEF holds every wire and via and the netlist every cell, the routed slack is the
same too. Eight threads on six cores did not change the result either, so the router's outcome
does not depend on the cores that it sees. Every OpenROAD session of the flow takes ``-threads
$(THREADS)``, and no seed or environment variable is left to the machine. We found no setting to
pin.

The processor of this machine, from ``lscpu``: AMD EPYC (family 25, model 1, stepping 1), 15
cores under KVM, one NUMA node, flags including ``avx2``, ``fma``, ``bmi2``, ``vaes`` and
``sha_ni``, without ``avx512``. R14's machine was not recorded.

The route stage repeats, but the rebuild as a whole did not. R16, on the same machine, rebuilt
every stage from the sources, and the stage manifests of R15 and R16 compare as follows:

.. code-block:: text

   synth            same
   02_floorplan     same
   03_pdn           same
   04_place         same
   05_cts           differs (netlist)
   06_groute        differs (netlist)
   06_route         differs (def, netlist)
   first stage that differs: 05_cts

The DEF of ``05_cts.odb`` is the same in both, and so are the netlists once their lines are sorted.
Only the order in which four nets of the tree stage's hold buffers (``net8154`` to ``net8163``,
driven by ``hold8164`` to ``hold8172``) are declared differs, which is the order of the nets in
the database. The global routes are again the same, and the detailed routes are not: the router
takes the nets in database order, and a different order gives different routes. Four more runs of
the tree stage from R15's ``04_place.odb`` (two threads, twice as they are and twice with address
randomization turned off by ``setarch -R``) all gave R16's order, so R15's tree stage was the one
that differed, and neither the thread count nor address randomization explains it. The stage
manifest could only see this through the netlist's declaration order. We did not find what
ordered R15's nets otherwise. R16's rebuilt 1.0 database then gave R14's figures exactly (setup
+7.07 ps at SS and hold +2.41 ps at FF in ``signoff run``, 124 hold buffers in the ECO stage,
49,715 cells), so R15's rebuild was the one that parted from R13, R14 and R16, and the order of
its tree stage's nets is the one difference that we found. R14's databases are gone, so the
comparison rests on its recorded figures. A route stage
that read its start through a DEF written and read back would take the nets in an order fixed by
the content alone. That changes the flow of 1.0, which this release keeps as it is, so it is
listed as open.

The manifest of every stage (``runs/stage_manifest.tsv``, written by ``make stage-manifest`` when
``RECORD=1``) now records R16's content hashes, and ``make stage-manifest-check`` compares a build
with it and names the first stage that differs. It was seen to fail on a copy of R15's build in
which one cell of ``04_place.odb`` had been moved by 54 nm: it printed ``04_place differs (def)``
and ``first stage that differs: 04_place`` and exited 1. It also stops on a garbled manifest line
and on a missing stage database.

The leakage ECO
---------------

In release 1.1, 9,215 of the 9,397 flops are LVT, 434 cells are SLVT, and only 11 of the 19,483
setup endpoints were within 20 ps of the clock at SS (R15's build; 9 in R16's). The ECO (``eco/leakage_eco.tcl``) takes each flop and logic
cell below RVT, 12,353 candidates once the 1,225 clock-tree cells are left out, from the most setup
slack down. A cell moves to RVT, or an SLVT cell to LVT when RVT is too slow, if the worst setup
through its pins stays at 7 ps or more and its hold does not fall below 7 ps. The session loads SS
and FF with the extracted parasitics of the start, which a swap leaves exact, since the flavours
of a cell share footprint, pins and routing obstructions in the kit's abstracts. The script checks
that for every pair before the first swap, leaving out only the threshold implant (``LVTN``,
``RVTN`` and so on), which the abstracts draw as an obstruction. Slew and capacitance are checked
after the swaps, and a driver past a limit goes back. Each round ends with both modes measured at
SS and FF, one corner and mode a session, on a fresh extraction.

The first full run of the script on R15's build swapped 11,394 cells and measured setup at
-0.29 ps at SS, with 198 endpoints under 5 ps. The slack of a pin comes from the timer in its
user unit (ps), and the script had scaled it as if it were in seconds, so every check passed. With
the unit converted (``sta::time_ui_sta``) the run swapped 11,265 cells in one round with no miss.
The figures of the attempts below come from that run on R15's build. An earlier scratch run took the
clock-tree cells as the drivers of nets that the database marks as clock nets, which missed 208
of the tree's cells, dummy loads among them, and swapped 160 of them. The clock-tree cells are now
every cell on a net that the timer finds in a clock network, registers and macros aside.

Three attempts were made at the release's leakage goal, 0.603 mW (half of 1.1's 1.2065 mW from
``signoff run`` in R15). Leakage at TT below is the project's own report (``make
leakage-report``), which weights the states of a cell evenly where sign-off uses the workload.

.. list-table::
   :header-rows: 1

   * - attempt
     - swaps
     - standard cells at TT (uW)
     - block at TT (uW)
     - setup at SS
     - result
   * - release 1.1
     - none
     - 40.15
     - 1,200.25
     - +11.51 ps
     - start
   * - swap by slack (chosen)
     - 11,265
     - 13.97
     - 1,174.07
     - +6.99 ps
     - one round, no miss, no wire changed
   * - ``repair_timing -recover_power 100 -setup_margin 7 -match_cell_footprint``
     - 9,538 (4,831 resizes taken back)
     - 17.84
     - 1,177.94
     - not measured
     - wires changed, not usable
   * - every standard cell in RVT, timing ignored
     - 62,226 (taps, decaps and fill included)
     - 6.37
     - 1,166.47
     - not timed
     - the lowest leakage any flavour mix reaches

``repair_timing -recover_power`` crashed on its first swap (``Signal 11`` in
``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``) with only the SPEF in the
session, also after ``estimate_parasitics -placement``. With the block routed globally first, it
ran for 1,235 s, changed 15,577 cells, of which 4,831 to another size, and left the database with
wires that differed from the start, which the script does not accept. It also decides on its own
estimate for every net that it touches. The swap by slack gave 22% less standard-cell leakage
with no wire changed, so it was chosen. The nine SRAMs leak 1,160.1 uW in their typical views,
96.7% of the block, and no swap reaches them, so the goal is out of reach of any flavour mix and
stays in ``signoff/pending``.

The release run
---------------

Commit 45bb033 was cloned afresh, ``build/`` linked to an empty cache folder, and built by one
``make signoff THREADS=8 RECORD=1 RUN_NAME=R16``. ``signoff run --release`` then ran on the three
configurations of that build, beside the last steps of the run. The figures below are R16's.

.. code-block:: text

   SIGNOFF PASS jiangxi_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        9 of 10 items passed, 0 s
   SIGNOFF OPEN jiangxi_cal_leakage_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt 1.0 database gave R14's figures (see above), so the hold ECO of 1.1 started from a
database that differs from R15's. It put one ``HB1xp67`` at each of five SRAM write-data endpoints
in one round (R15: eight) and took hold at FF from +2.41 to +10.02 ps, with setup at +7.07 ps.
The leakage ECO then swapped 11,254 cells in one round with no miss.

.. list-table:: Release 1.1 and 1.2 in R16, from ``signoff run``
   :header-rows: 1

   * - figure
     - 1.1 (``jiangxi_cal_hold_eco``)
     - 1.2 (``jiangxi_cal_leakage_eco``)
   * - setup at SS, ``func`` (ps)
     - +7.07
     - +6.94
   * - hold at FF, both modes (ps)
     - +10.02
     - +10.00
   * - leakage at TT (mW)
     - 1.2065
     - 1.1779
   * - leakage of the standard cells at TT (mW, less the macros' 1.1601)
     - 0.0464
     - 0.0178
   * - power at TT on the workload (mW)
     - 65.059
     - 64.695
   * - sequential power (mW)
     - 10.300
     - 9.998
   * - static IR drop, worse rail
     - 0.70% (4.93 mV)
     - 0.70% (4.92 mV)
   * - SLVT share of cells
     - 432 (0.87%)
     - 152 (0.31%)
   * - setup endpoints under 20 ps at SS
     - 9
     - 573
   * - placed cells
     - 49,720
     - 49,720

The frozen check against the 1.1 database passed with every keep: logic, pins, outline, clock
tree, placement and the layers M1 to M9, Pad and V0 to V9, with 11,254 cells resized, 0 added,
0 removed, 0 moved and 0 nets rerouted. The clock tree kept its sinks with the flops swapped, so
no ``except`` was needed. Power fell by 0.36 mW, more than leakage did (29 uW), most of it in the
flops' internal power (sequential power 10.300 to 9.998 mW, clock power 7.404 to 7.351 mW). The goal for power (at most 65.060 mW,
1.1's figure in R15; R16's 1.1 gave 65.059) was met, and so were setup and hold (at least 5 ps).
The leakage goal (at most 0.603 mW, half of 1.1's 1.2065 mW in R15, which R16's 1.1 repeated)
was missed, as the attempts above showed it must be, and stands in ``signoff/pending``.

Leakage by corner, from the project's report (``make leakage-report``, committed as
``runs/r16_leakage_report.rst`` with every class and flavour):

.. list-table::
   :header-rows: 1

   * - corner
     - flops before, after (uW)
     - logic before, after (uW)
     - clock tree (uW)
     - standard cells before, after (uW)
     - block before, after (uW)
   * - TT
     - 27.53, 4.97
     - 8.98, 5.39
     - 3.61
     - 40.14, 13.99
     - 1,200.24, 1,174.09
   * - SS
     - 256.15, 51.95
     - 86.84, 61.45
     - 37.37
     - 380.68, 151.09
     - 1,540.78, 1,311.19
   * - FF
     - 15.26, 3.15
     - 6.56, 4.46
     - 1.89
     - 23.72, 9.53
     - 1,183.82, 1,169.63

Hold and delay cells (871, all RVT, 0.02 uW at TT) did not change, and taps, decaps and fill have
no Liberty view, so their leakage is not modelled. The SRAMs' single typical view is used at every
corner, so the block figures are estimates. The project's TT figure for the standard cells is
13% lower than sign-off's before the ECO (40.1 against 46.4 uW), because it weights every state of
a cell evenly where sign-off uses the workload's activity.

.. list-table:: Swaps by flavour and class (R16)
   :header-rows: 1

   * - flavours
     - flops
     - logic
     - change at TT (uW)
   * - LVT to RVT
     - 8,974
     - 2,000
     - -22.96
   * - SLVT to LVT
     - 33
     - 97
     - -1.75
   * - SLVT to RVT
     - 8
     - 142
     - -1.43

.. list-table:: Hold by endpoint group, 1.1 and 1.2 (R16, the ECO's own measurements)
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst hold at FF (ps)
     - worst hold at SS (ps)
   * - SRAM write data
     - 459
     - 10.05, 12.87
     - 80.74, 91.02
   * - SRAM address and controls
     - 93
     - 12.76, 15.63
     - 85.62, 94.98
   * - flop scan inputs
     - 9,395
     - 10.02, 10.00
     - 21.75, 28.13
   * - flop data inputs
     - 9,389
     - 10.13, 11.84
     - 23.06, 42.24
   * - clock-gate enables
     - 35
     - 95.93, 103.55
     - 187.95, 211.78
   * - output ports
     - 107
     - 51.43, 58.76
     - 110.51, 132.49

The worst hold at FF is at the scan inputs (+10.00 ps, +10.02 before). At every endpoint in both modes at SS and FF,
the ECO's last measurement and sign-off differ by at most 0.005 ps (``make
endpoints-vs-signoff-leakage-eco``).

The ten worst setup paths at SS after the swaps, on sign-off's parasitics (``make risk-paths``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - +6.94
     - ``u_estimate.u_cordic.stage[6].u_x_adder.carry_in``
     - ``u_estimate.u_cordic.stage[6].x_reg[25]``
   * - +7.04
     - ``u_stream.product1_i[0]``
     - ``u_stream.u_context1.gen_context[0].context_i[19]``
   * - +7.06
     - ``u_estimate.record[45]``
     - ``u_estimate.u_unwrap.u3_sxp_carry[19]``
   * - +7.06
     - ``u_estimate.u_unwrap.u2_weight_x[12]``
     - ``u_estimate.u_unwrap.u3_sxp_carry[23]``
   * - +7.10
     - ``u_estimate.u_cordic.stage[6].x_reg[7]``
     - ``u_estimate.u_cordic.stage[7].rotate_y.y_reg[23]``
   * - +7.10
     - ``u_stream.product1_i[0]``
     - ``u_stream.u_context1.gen_context[12].context_i[19]``
   * - +7.12
     - ``u_stream.u_sumbank.stored1[25]``
     - ``u_stream.u_sumbank.u_accumulate1.updated_word[40]``
   * - +7.12
     - ``u_estimate.record[37]``
     - ``u_estimate.u_unwrap.u3_sxp_sum[7]``
   * - +7.15
     - ``u_estimate.u_unwrap.win_macro[0]``
     - ``u_control.response_rdata[23]``
   * - +7.15
     - ``u_stream.u_sumbank.stored1[25]``
     - ``u_stream.u_sumbank.u_accumulate1.updated_word[41]``

Flop names are given without their ``$_DFF_P_`` suffixes. The swaps stopped at the ECO's aim of
7 ps, so 573 endpoints now sit within 20 ps of the clock, against 9 before: the block has about
2 ps of setup margin above its own 5 ps goal on many more paths than it had.

Steps, manifest and stage times
-------------------------------

All 27 steps of ``make signoff`` passed (``signoff: 27 passed, 0 failed``) in 136 minutes, with
12.6 GB at the peak. The step ``signoff-leakage-eco`` counts as passed because ``signoff run``
exits 0 on an open verdict; the verdict itself is ``SIGNOFF OPEN``. ``make stage-manifest-check``
on R16's build against the manifest that it wrote gave ``stage manifest: all 11 stages match``,
and on R15's build it named ``05_cts`` as the first stage that differs and exited 1.

.. list-table:: Stage and step times (minutes, peak memory in GB), from ``scripts/stage_times.py``
   :header-rows: 1

   * - stage or step
     - wall time
     - peak memory
   * - place, tree, route, ECO stage, final (1.0)
     - 5.9, 3.4, 18.9, 16.3, 3.3
     - 12.6
   * - hold ECO (1.1)
     - 14.8
     - 12.3
   * - leakage ECO (1.2)
     - 22.2
     - 2.3
   * - ``signoff run``, 1.0 and 1.1 in the background on 4 jobs
     - 31.6, 30.3
     - 6.5, 7.1
   * - ``signoff run``, 1.2 on 8 jobs
     - 16.3
     - 7.7
   * - views and their check
     - 5.6, 1.2
     - 1.2
   * - leakage report, six sessions
     - 1.6
     - 1.0
   * - latency on the routed netlist, scan shift
     - 5.2, 1.4
     - 0.9

``signoff run --release`` on R16's build, each in its own folder:

.. code-block:: text

   SIGNOFF PASS jiangxi_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jiangxi_cal_hold_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  goals        9 of 10 items passed, 0 s
           fail leakage_power_mw: 1.1779 (at most 0.603) [open: out of reach of a flavour swap: ...]
   SIGNOFF FAIL jiangxi_cal_leakage_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release run allows no open item, so the pending leakage goal fails it. Each record check
compared its figures with ``runs/signoff.csv`` as R16 wrote it and passed. The testbench was not
changed, and ``signoff lock`` passes with ``tb/`` as locked.


What failed or went unchecked
-----------------------------

- The leakage goal of the release (0.603 mW) is missed and pending: the SRAMs' typical views hold
  1.160 mW, 98.5% of the block's leakage after the ECO.
- The round of the ECO that takes swaps back has never run on a real miss. Its first version
  stopped with a Tcl error in the scratch run that had the unit fault; the corrected path walk was
  tried in a scratch session on one path and not on a miss.
- ``repair_timing -recover_power`` could not be used: it crashed without global routes in the
  session, and with them its database had wires that differed from the start.
- The rebuild does not repeat at the tree stage. One of six tree-stage runs on this machine (R15's)
  gave another order of four nets, which changed every detailed route. No fix went into the flow
  of 1.0.
- Release 1.1 as signed off in R15 (eight delay cells, hold +8.50 ps) is not the 1.1 database of
  R16 (five delay cells, hold +10.02 ps), from which 1.2 was made.
- The hold ECO's and the leakage ECO's driver procedures (``child``, ``measure``) are written
  twice, because the hold ECO of 1.1 is kept as it was released.
- The stage manifest hashes the DEF and netlist that OpenROAD writes, so anything that only the
  database holds (global-route guides, the order of objects other than nets) is not in it.
