R20: release 1.5, the bridge held off during rst_cfg_n as a functional ECO
==========================================================================

Every release up to 1.4 breaks the interface's rule for both resets together. With
``rst_cal_n`` at 8 ``clk_cal`` cycles and ``rst_cfg_n`` at 4 ``clk_cfg`` cycles, the bridge's
``clk_cal`` half leaves its reset about 8.1 ns after the fall, while the port half clears its
request level only at the third ``clk_cfg`` edge, 10 to 15 ns after it. The start condition of
``cal_cfg_target`` (``request_sync && !acknowledge && !active``) had no term for the port half's
reset, so the ``clk_cal`` half found the level still high and executed the held words. A write of
``ARM`` in flight left ``STATUS`` at 0x0000_0002 after both resets, and writes of ``PILOTS`` and
``FLIP_DATA`` kept their values. At power-up the same path executed whatever the port half's
unreset flops held. Release 1.5 synchronizes ``rst_cfg_n`` into ``clk_cal`` and starts no access
while it is low (:doc:`../doc/interface`, Resets). The same defect made the four-state reset
check unknown on a gate-level netlist, while the check as run on the RTL passed, because Icarus
takes the ``else`` branch of an unknown ``if``. The check now runs on the routed netlist. This
record gives the patch, the four-state check, the edit, the development build and the release
run R20.

The patch
---------

``eco/bridge_eco.patch`` applies after ``eco/clamp_eco.patch`` and ``eco/window_eco.patch`` to a
copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` under ``build/bridge`` (``make
bridge-copy``). The released folders stay as they are, so ``signoff lock`` passes.

- RTL: ``cal_control`` gains ``u_port_reset_sync``, a ``cal_sync`` of ``!rst_cfg_n`` on
  ``clk_cal``, and ``cal_cfg_target`` gains the input ``port_reset`` and the term
  ``!port_reset`` in ``start``. Nothing else. The hold-off rises at most two ``clk_cal`` cycles
  after ``rst_cfg_n`` falls, before the ``clk_cal`` half can leave a reset of minimum length, and
  falls two cycles after ``rst_cfg_n`` rises, after the port half has cleared its request.
- Model, cases, ``ID`` and the four-state bench: unchanged.
- Bench: ``reset_both`` gains a sweep of both resets at their minimum lengths against an access in
  flight (``tb/README.rst`` of the copy, Both resets during an access). For an ``ARM``, a write of
  5 to ``PILOTS`` and a write of 0xDEAD_BEEF to ``FLIP_DATA`` the first reset falls in every
  ``clk_cal`` cycle from the rise of ``cfg_req`` to two cycles past the acknowledge (offsets 0 to
  35 at 813.8 ps), in ten overlaps: together, ``rst_cal_n`` 1 to 8 cycles after ``rst_cfg_n``,
  and ``rst_cal_n`` one ``clk_cfg`` cycle before it, 1,080 points in all. After both resets
  ``STATUS`` must read 0x0000_0001 and ``PILOTS``, ``FLIP_DATA`` and ``STEP_LIMIT`` their reset
  values. The run went from 1.4 to 4.4 s, and the twelve runs from 25.9 to 27.9 s.

The patched bench on the 1.4 RTL (the window copy), built with Verilator and run as sign-off runs
it, ends ``BENCH FAIL 171 errors in reset_both``. Every access fails at the same offsets::

   ARM in flight, rst_cal_n one clk_cfg cycle before rst_cfg_n: acknowledged before the resets at 28 to 35, wrong at 0 to 11
   ARM in flight, resets together: acknowledged before the resets at 34 to 35, wrong at 3 to 11
   ARM in flight, rst_cal_n 1 clk_cal cycles after rst_cfg_n: acknowledged before the resets at 34 to 35, wrong at 3 to 10
   ...
   ARM in flight, rst_cal_n 8 clk_cal cycles after rst_cfg_n: acknowledged before the resets at 34 to 35, wrong at 3

   BENCH FAIL ARM in flight, rst_cal_n one clk_cfg cycle before rst_cfg_n, offset 0: STATUS read 00000002 with cfg_error 0, expected 00000001

On the patched copy no point is wrong, at 813.8 ps and also at 0.7, 0.9 and 1.0 ns.

The four-state check
--------------------

``scripts/fourstate.sh --netlist NETLIST --bench BENCH`` now compiles the four-state bench with a
gate-level netlist, the kit's Verilog models of the cells it uses and the project's SRAM models.
The kit ships models of its RVT cells only, so the script writes copies renamed to the LVT and
SLVT names into its output folder. Every cell without a model, a missing file or tool, a compile
error, a time-out or anything but one verdict line fails the check. ``make fourstate`` takes
``FOURSTATE_NETLIST``, and ``make signoff`` runs it on the routed netlist of 1.5 and requires it to
fail on that of 1.4. The RTL mode is gone.

.. list-table:: Four-state check, version-3 bench, both resets at their minimum lengths
   :header-rows: 1

   * - Netlist
     - Verdict
     - First lines
   * - 1.4 routed (``11_window_eco.v``)
     - ``FOURSTATE FAIL``
     - ``FOURSTATE unknown at 93.800 ns (change): est_valid 0 cfg_ack x cfg_error x``, then
       ``read of PILOTS gave xxxxxxxx, cfg_error x, expected 00000003``
   * - 1.5 routed (``12_bridge_eco.v``)
     - ``FOURSTATE PASS``
     - ``checked 600 clk_cal and 98 clk_cfg cycles, 0 unknown samples, 0 other errors``

The synthesized netlists behave alike. The check was seen to fail on a missing netlist, on a
netlist with a cell that has no model, on RTL passed as a netlist, on a missing bench and on a
5 s time-out. With the bench's ``rst_cal_n`` held for 30 cycles instead of 8, the 1.4 netlists
pass, which places the unknowns in the bridge.

The edit
--------

``eco/bridge_eco.tcl`` follows the window ECO. It finds the gates in which the synchronized
request, the acknowledge and the active flag first meet. Synthesis formed the start condition
twice, as ``start`` in an AND3 (``_57630_``) and as its inverse in an OR3 (``_57626_``), and each
takes the request alone at one input, through an inverter at the AND3 and straight from the
register at the OR3. Replacing the request there by the request and not ``port_reset`` gives
``start && !port_reset`` whatever the gate, so the AND3's input gets an AND2 and the OR3's a NAND2
of the true request and ``!port_reset``. The two synchronizer stages take the master (SDFHx1),
place, clock leaf and scan enable of the synchronized request register and follow it in its scan
chain, with the inverter between them that synthesis puts there. The first stage's D joins the
net of the inverter of ``rst_cfg_n`` that feeds the ``clk_cfg`` synchronizer, which the script
checks to come from the pin through one inverter.

.. list-table:: Cells of the edit (``build/flow/reports/bridge_eco/cells.txt``, the same in the
   development build and in R20)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Pins
   * - ``u_control.u_port_reset_sync.stage1$_DFF_P_``
     - SDFHx1_ASAP7_75t_R
     - 183.114, 108.540
     - D from the ``rst_cfg_n`` inverter (``u_control.u_reset_cfg_sync.in``), SI from the
       request register, clock leaf ``clknet_leaf_184_clk_cal_regs``
   * - ``eco_bridge_port_reset_d``
     - INVx1_ASAP7_75t_R
     - 182.952, 108.270
     - first stage's QN to second stage's D
   * - ``u_control.port_reset$_DFF_P_``
     - SDFHx1_ASAP7_75t_R
     - 183.114, 108.000
     - QN (``!port_reset``) to both start gates, SI from the first stage, next in the chain
       ``u_stream.u_sumbank.u_sum2.enable``
   * - ``eco_bridge_start_1``
     - AND2x2_ASAP7_75t_R
     - 179.172, 101.250
     - request and ``!port_reset`` into C of the AND3 ``_57630_``
   * - ``eco_bridge_start_0``
     - NAND2x1_ASAP7_75t_R
     - 179.820, 102.330
     - request and ``!port_reset`` into C of the OR3 ``_57626_``

The leaf ``clknet_leaf_184_clk_cal_regs`` went from 10 to 12 sinks, with the span of its clock
pins unchanged (10.81 x 14.09 um). Ten nets were routed again. No start cell moved.

Before the edit the check step timed, at SS in the functional mode, the 68 endpoints behind the
two request inputs and the ``clk_cfg`` synchronizer's first stage against 25 ps for the added
gate or wire. The least left was +242.44 ps in R20 (+239.75 ps in the development build), at
``u_control.access_wdata[5]`` behind the OR3. The check was seen to fail with a 400 ps allowance
(68 of 69 short), and the script stopped on the already edited database because the request no
longer reaches the start gates through buffers and inverters alone.

Development build
-----------------

The machine had no build folder, so the stages up to the window ECO were built again at commit
a08de58, whose flow inputs R20 shares, and the bridge ECO was run on them. ``make
stage-manifest-check`` found the stages from synthesis to placement equal to R19's, but the clock
tree stage's netlist different (its DEF was the same), and every later stage different in DEF
and netlist. This is the outlier that R15 showed: the tree stage stored nets in another order,
and the router then chose other routes. On that build release 1.4 read 64.70303 mW, 0.92 uW
above R19's 64.70211 mW, which breaks the power goals of 1.3 (64.703 mW) and 1.4 (64.7022 mW). A
second run of the tree stage on the same placed database gave R19's netlist and DEF exactly,
so R20 started from that database.

On the development build the bridge ECO checked 69 endpoints, left no miss after the route
(setup 5.30 ps, hold 10.00 ps at its own measurement) and mended nothing. ``signoff run`` of the
new configuration passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no
row for it yet. Its power was 64.70685 mW against the 64.70303 mW of 1.4 on the same build: the
two registers drew 2.96 uW, mostly at their clock pins, the three gates 0.03 uW, and the clock
leaf that they joined 0.82 uW more. The goal of 1.5 is R19's figure for 1.4 plus that 3.82 uW,
taken up to 4 uW (64.7062 mW). Mutants on the patched design left survivors 18 and 108, as in
1.4, and a new one, 101 (below). The four-state check failed on the routed 1.4 netlist and passed
on the routed 1.5 netlist of this build.

The release run
---------------

Commit 2eaed46 was cloned afresh and built by one ``make signoff THREADS=8 RECORD=1
RUN_NAME=R20``, with ``build/`` linked to a cache folder that held the development build's
stages from synthesis to placement and the second run's tree stage, each with its key. The
keys matched, so ``make`` took those stages as they were and built the route and every later
stage itself. It took 175 minutes and up to 12.6 GB, and all 56 steps passed. The run's ``make
stage-manifest-check`` found all 13 stages from synthesis to ``11_window_eco`` equal to R19's
manifest, so releases 1.0 to 1.4 rebuilt bit for bit, and the bridge ECO gave the development
run's edit: the same five cells in the same places, 69 endpoints checked and no mend. Its own
measurement read setup +5.88 ps and hold +10.00 ps, and the new stage took 17.4 minutes and 12.6
GB.

.. list-table:: ``signoff run`` in R20
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - Leakage (mW)
   * - ``jiangxi_cal`` (1.0)
     - SIGNOFF PASS, 28 passed
     - +7.07
     - +2.41
     - 65.0586
     - 1.20648
   * - ``jiangxi_cal_hold_eco`` (1.1)
     - SIGNOFF PASS, 29 passed
     - +7.07
     - +10.02
     - 65.0586
     - 1.20648
   * - ``jiangxi_cal_leakage_eco`` (1.2)
     - SIGNOFF PASS, 29 passed
     - +6.94
     - +10.00
     - 64.6946
     - 1.17786
   * - ``jiangxi_cal_clamp_eco`` (1.3)
     - SIGNOFF PASS, 29 passed
     - +5.48
     - +10.00
     - 64.7021
     - 1.17788
   * - ``jiangxi_cal_window_eco`` (1.4)
     - SIGNOFF PASS, 29 passed
     - +5.88
     - +10.00
     - 64.7021
     - 1.17788
   * - ``jiangxi_cal_bridge_eco`` (1.5)
     - SIGNOFF PASS, 29 passed
     - +5.88
     - +10.00
     - 64.7060
     - 1.17788

The rows of 1.0 to 1.4 in ``runs/signoff.csv`` did not change, and the run added those of 1.5.
The goals of 1.5 are met: setup +5.88 ps and hold +10.00 ps (at least 5 ps each), 5 cells added
(at most 5) and power 64.70600 mW (at most 64.7062). The frozen check kept pins, outline,
placement and clock tree with the two new registers as its exceptions, and counted 13 nets
rerouted. Mutants on the patched design: 29 of 30 and 18 of 20 in control caught, with survivors
18 and 108 as in 1.4 and 101, which 1.4 caught. Coverage stayed at 99.3% of lines and 97.8% of
branches.

Mutant 101 holds the load of the port half's held words on (``accept`` stuck at 1 in
``cal_cfg_port``), so they follow the bus in every ``clk_cfg`` cycle. The ``clk_cal`` half takes
them only when an access starts, while the master still holds the bus, or within two ``clk_cal``
cycles after ``rst_cfg_n`` falls, before the port flops can have taken the bus that the master
leaves during the reset. On 1.4 the stale request after both resets executed that bus, which
showed the mutant. On 1.5 no such start remains, and no test at the ports at the rated clocks
tells it from the design. This is argued, not proved.

The project's own checks passed on the 1.5 database and netlist: views read back (``CHECK VIEWS
PASS``), scan shift through all eight chains against the ECO's own chain report, in which one
chain grew from 1,177 to 1,179 flops (``SCAN SHIFT PASS``), the four-state check on the routed
netlist (``FOURSTATE PASS``), and the same check on the routed 1.4 netlist, which failed as it
must (``FOURSTATE unknown at 93.800 ns (change): est_valid 0 cfg_ack x cfg_error x``).
Block figures passed (49,743 cells, 152 SLVT), the latency on the routed netlist was exactly 30
cycles on each of the 32 subbands (``LATENCY subbands 32 min 30 max 30``), ``make window-hang``
on the 1.5 copy ended ``0 of 24 offsets hang`` and ``WINDOW TEST PASS``, and the proofs on the 1.4
copy ended ``FORMAL PASS: 51 of 51 tasks as expected in 1130 s``. The ECO's last measurement and sign-off differ by at most 0.005 ps at every
endpoint. Hold at FF by endpoint group did not change, and the new registers' pins hold +24.5 ps
or more at FF (+32.2 ps at the second stage's D). Setup endpoints within 20 ps at SS went from
587 to 586. The Liberty views agree with sign-off within 0.7 ps at every port, as on 1.4, and
sign-off's port slacks moved by up to 1.6 ps against 1.4 (``fft_*`` setup at SS 128.8 to 130.4
ps, ``est_*`` clock to output late 11.2 to 9.6 ps of margin), which the run did not trace.


What failed or went unchecked
-----------------------------

- The first build on this machine repeated R19 only up to placement. Its tree stage stored nets
  in another order, every later stage differed, and 1.3 and 1.4 would have missed their power
  goals by under 1 uW. R20 used a second run of the tree stage that equalled R19's. The cause,
  an order that the tree stage does not fix, is still in the flow of 1.0.
- ``signoff run --release`` ran on R20's build for 1.0 (``SIGNOFF PASS jiangxi_cal: 29 passed``)
  and for 1.4 and 1.5 (``SIGNOFF PASS``, 30 passed each, with the record check at 22 of 22
  items on each of the three). The release run of 1.1 was ended by the kernel's out-of-memory killer at its
  mutants check while six runs shared the machine, and those of 1.2 and 1.3 were stopped to leave
  room for the rest of R20. They were not repeated. R19's release runs of 1.1 to 1.3 passed on the
  same databases.
- Mutant 101 is argued at the rated clocks, not proved, and no bench run varies the ``clk_cal``
  period against ``rst_cfg_n``.
- The proofs ran on the 1.4 copy as before. ``m18_refmem``, ``s1_control`` and ``f2_control``
  include modules that 1.5 changes and were not run on the 1.5 copy.
- The sweep of ``reset_both`` covers one request phase, an idle engine and three writes, with
  the resets at exactly their minimum lengths and falling only on falling ``clk_cal`` edges.
- The four-state check has no delays, takes the LVT and SLVT cells from renamed RVT models,
  applies the resets in one order, and watches three control outputs.
- The SDC's note on the reset pins still speaks of one synchronizer a pin.
- The bridge ECO's mend step did not run, because nothing missed after the route.
