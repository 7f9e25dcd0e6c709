R19: release 1.4, the stream fault in the idle condition as a functional ECO
=============================================================================

Every release up to 1.3 can hang its register port. A ``FIT`` window read that executes in the
cycle in which an out-of-order beat raises ``stream_fault`` sees an idle engine and opens the
window, and the fault's clear, one cycle later, resets the unwrap's window read pipeline in the
cycle of its grant. No acknowledge comes until ``rst_cal_n``. An ``ARM`` in that cycle is
acknowledged without error and then lost to the same clear. Release 1.4 counts the engine as
busy in that cycle and raises the ``ID`` version to 3 (:doc:`../doc/interface`, Accesses around a
stream fault). As for 1.3, the change is a patch on a copy of the sources and a hand edit of the
routed netlist of 1.3, proved by the equivalence check. This record gives the patch, the edit,
the development run on R18's build and the release run R19.

The patch
---------

``eco/window_eco.patch`` applies after ``eco/clamp_eco.patch`` to a copy of ``rtl/``,
``model/``, ``tb/`` and ``tests/`` under ``build/window`` (``make window-copy``), where the cases
are regenerated. The folders themselves are as released, so ``signoff lock`` passes and
``make window-hang`` on ``rtl/`` still fails as the known defect of 1.0 to 1.3.

- RTL: ``idle = !stream_busy && !estimate_busy && !stream_fault`` in ``cal_regs``, and ``ID``
  version 3. Nothing else.
- Model and cases: unchanged. The model has no register port, and no case depends on the
  version.
- Bench: version 3 in the ID checks of the bench and of the four-state bench, and the run
  ``window_fault`` (``tb/README.rst`` of the copy, Stream faults during an access). It sweeps an
  out-of-order beat over every ``clk_cal`` cycle of a ``STATUS``, ``FIT``, ``SUM`` and ``REF``
  read, a ``REF`` write and an ``ARM``, at 813.8 ps and at 1.0 ns against 5 ns. Each access must
  be acknowledged once within 8 ``clk_cfg`` cycles, either with its effect and no error or with
  ``cfg_error`` and no effect. The ``STATUS`` sweep finds the fault's cycle at the ports (offset
  F, where the read shows none of idle, armed and streaming), and every other kind must succeed
  below F and be refused from F up. A burst is compared with the model record for record before
  and after the sweeps, and an accepted ``ARM`` must give the first subband's 32 estimates.

The bench part was written from the interface change, not from the RTL patch. On the 1.4 copy
``window_fault`` finds F = 11 at 813.8 ps and F = 9 at 1.0 ns, and every kind behaves as stated.
The bench of the 1.4 copy, built by hand with Verilator on the RTL of the 1.3 copy, fails
``window_fault`` at both clock ratios with the hang and the lost ``ARM``, and ``registers`` on the
ID (the four-state bench fails on the ID too)::

   window_fault: STATUS read sweep, clk_cal 0.8138 ns: idle at 0 to 10, wrong at 11, streaming at 12 to 42
   BENCH FAIL FIT read at offset 11, clk_cal 0.8138 ns: no acknowledge within 100 clk_cfg cycles
   window_fault: FIT read sweep, clk_cal 0.8138 ns: word at 0 to 10, no acknowledge at 11, cfg_error at 12 to 42
   window_fault: SUM read sweep, clk_cal 0.8138 ns: word at 0 to 11, cfg_error at 12 to 42
   BENCH FAIL ARM at offset 11, clk_cal 0.8138 ns: cfg_error 0, then STATUS 00000101, expected 00000102
   BENCH FAIL FIT read at offset 9, clk_cal 1.0000 ns: no acknowledge within 100 clk_cfg cycles
   window_fault: ARM sweep, clk_cal 1.0000 ns: armed at 0 to 8, wrong at 9, cfg_error at 10 to 34

On 1.3 the ``SUM`` and ``REF`` accesses at the fault's offset still answer with their word, as
the interface of 1.3 allows, so only the ``FIT`` read and the ``ARM`` fail there.

A scratch copy of the bench with eight planted errors (the acknowledge bound, the ``FIT`` data,
the ``REF_CHECK`` marker, the write read-back, the F rule, the span rule, the first-subband count
and the sticky bits) failed on each. ``sim/fit_window_hang_tb.sv`` is unchanged and passes on the
1.4 copy (0 of 24 offsets hang). The twelve runs take about 32 s together on a loaded machine.

The edit
--------

``eco/window_eco.tcl`` works on a copy of ``10_clamp_eco.odb`` with the procedures that it shares
with later ECOs in ``eco/eco_common.tcl``. The scripts of 1.1 to 1.3 are kept as released.

1. The idle condition is found as the first gates whose output depends on both a stream-busy
   register (``u_stream.u_sumbank.drain_active``) and an estimate-busy one
   (``u_estimate.fit_busy``). Synthesis formed it twice, as ``_57788_`` (AND4, idle, to the window
   requests, the read mux and the error) and ``_58687_`` (AND4, inverted by a NAND2 for the arm
   and the settings' load). Each must be an AND, else the ECO stops. The new term goes in front
   of the input with the most setup slack, because the output of each gate had only 13.5 and
   14.8 ps: an AND2 of that input and ``stream_fault``'s QN, beside the gate. The AND2 takes
   the path of ``fit_busy`` (168 ps) at ``_57788_/A`` and of a four-input product (75 ps) at
   ``_58687_/A``.
2. Version 3 sets read bit 8 again. The single load of 1.3's tie cell ``eco_clamp_rdata8_high``
   must be an OA211 in the cone of ``response_rdata[8]``. Its input goes back to the ID select's
   QN, and the tie cell, which then drives nothing, is removed.
3. Before any edit, at SS in the functional mode on extracted parasitics, 120 endpoints were
   checked: every endpoint behind the two chosen inputs against 25 ps for the AND2 plus the 5 ps
   target, and ``response_rdata[8]`` and the ID select's other endpoints against 5 ps for the pin
   that the select gains. The least margin left was 10.07 ps at ``response_rdata[8]``. The
   restored path through the select cannot be timed while its pin is tied, so it is first timed
   after the route, with every other endpoint. The check failed, as it should, with a 1000 ps
   allowance (108 of 120 endpoints short), and the ECO stopped on the 1.2 database, which has
   no such tie cell (``FAIL no instance eco_clamp_rdata8_high``).
4. Start cells are locked while the two AND2 cells are legalized, the six nets whose pins changed
   are routed again, and both modes are timed at SS and FF on a fresh extraction. A setup miss
   under 5 ps would be mended by taking cells back to their 1.1 flavour in place, and a miss left
   after that stops the ECO.

.. list-table:: The edit
   :header-rows: 1

   * - Cell
     - Change
     - Place (um)
     - Nets
   * - ``eco_window_idle_0`` (AND2x2, RVT)
     - added
     - 164.268, 72.090
     - A ``_05715_`` (``fit_busy`` QN), B ``_05522_`` (``stream_fault`` QN), Y to ``_57788_/A``
   * - ``eco_window_idle_1`` (AND2x2, RVT)
     - added
     - 160.488, 72.630
     - A ``_24872_``, B ``_05522_``, Y to ``_58687_/A``
   * - ``_58434_`` (OA211x2)
     - input C rewired
     - 164.322, 87.480
     - C ``_05549_`` (ID select QN)
   * - ``eco_clamp_rdata8_high`` (TIEHIx1)
     - removed
     -
     -

Development run on R18's build
------------------------------

The ECO took 892 s on 8 threads. After the route nothing missed, so no cell was mended::

   endpoints checked before the edit: 120
   after the edit and route: setup at ss in func 5.88 ps, in shift 550.14 ps; hold at ff in func
   10.00 ps, in shift 10.00 ps, at ss in func 28.13 ps; 0 misses

.. list-table:: Setup at SS of the edited endpoints, before and after (ps, the ECOs' own timing)
   :header-rows: 1

   * - Endpoint
     - 1.3
     - 1.4
   * - ``est_data[37]`` (worst of the block)
     - 5.48
     - 5.88
   * - ``response_rdata[2]`` (worst through the idle AND4)
     - 13.52
     - 13.06
   * - ``run_step_limit[11]`` (worst through the arm's idle product)
     - 14.81
     - 14.69
   * - ``response_rdata[8]`` (bit 8, select restored)
     - 15.07
     - 15.07
   * - ``win_fit_req``
     - 210.16
     - 209.68
   * - ``arm``
     - 101.23
     - 101.14

Setup endpoints at SS under 20 ps went from 588 to 587. ``signoff run`` of
``jiangxi_cal_window_eco`` on that build passed every check but record, which had no row yet:
equiv and rtl against the patched copy, frozen (2 added, 1 removed, 0 moved or resized, 7 nets
rerouted), bench and gatesim with the patched bench, coverage 99.3% of lines and 97.8% of
branches, mutants 29 of 30 and 19 of 20 with the same two survivors as 1.3 (18 and 108), setup
+5.88 ps and hold +10.00 ps. Power read 64.70211 mW against 64.70212 mW for 1.3. The two AND2
cells draw 0.48 nW at TT on the workload and the removed tie cell drew 0.9 pW, so the power goal
is 1.3's figure with that share, taken up to 64.7022 mW.

Proofs of the window replies
----------------------------

The ``SUM`` and ``REF`` windows always reply (``window_replies``, unchanged). The ``FIT`` reply
could not be proved like them, with every input of the unwrap free, because a free ``clear`` in
the grant's cycle drops it on either copy. ``formal/`` now proves it in assume-guarantee steps,
each assumption being the same expression as a guarantee proved on another module's ports
(``formal/README.rst``, FIT window reply):

- ``f1_stream`` (``cal_stream``): ``stream_fault`` only after a cycle with ``stream_busy``, and
  ``stream_busy`` only after a cycle with ``stream_busy`` or ``arm``.
- ``f2_control`` (``cal_control``): no ``clear`` or ``arm`` from the cycle of ``win_fit_req``
  through the two after it, ``estimate_busy`` low the cycle before it, ``arm`` only after an idle
  stream, and the burst settings held between arms. On the 1.3 copy the prove task fails on
  ``request_quiet`` at step 4, with the hang's trace: the stream busy, then ``stream_fault`` with
  the engine otherwise idle as the ``FIT`` read executes, then ``win_fit_req`` and ``clear`` in
  one cycle.
- ``f4_chains`` (``cal_stream``): chain end records at least 2,048 cycles apart, at most 255
  other records between two of them, and no two records in consecutive cycles.
- ``f3_estimate`` (``cal_estimate``): a busy fit is at most 1,896 cycles past its chain end record,
  so no chain starts during the fit before, and ``win_fit_done`` follows every ``win_fit_req``
  three cycles later.

The first form of step 3, with the unwrap, the fit and only the control's guarantees, failed on a
real trace of ``cal_estimate`` alone about 1,300 cycles deep: a chain start while the last element
of the chain before is in the code stage lets that element clear ``active``, ``estimate_busy``
falls while the fit still holds the macros, and a window request is never granted. The chain
spacing of step 4 rules that state out in the block, with 150 cycles of margin. ``make
mutant-proofs`` runs these with the survivor proofs on the 1.4 copy and the control step on the
1.3 copy: ``FORMAL PASS: 51 of 51 tasks as expected``, in 21 minutes at 4 tasks at a time, most of
it the cover task of ``f4_chains``.

The release run
---------------

Commit 795c23d was cloned afresh, ``build/`` linked to an empty cache folder, and built by one
``make signoff THREADS=8 RECORD=1 RUN_NAME=R19``. It took 160 minutes and up to 12.4 GB, and all
47 steps passed. A first start at 294b86e, before the proof of the ``FIT`` reply was closed, was
stopped during the flow stage, 21 minutes in, and its build folder was emptied.

Releases 1.0 to 1.3 rebuilt bit for bit: the run's ``make stage-manifest-check`` found all 12
stages from synthesis to ``10_clamp_eco`` equal to R18's manifest, and their rows of
``runs/signoff.csv`` did not change. The window ECO gave exactly the development run's result:
the same two cells in the same places, 120 endpoints checked, setup +5.88 ps after the route and
no mend. The new stage took 15.5 minutes and 12.3 GB.

.. list-table:: ``signoff run`` in R19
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

The goals of 1.4 are met: setup +5.88 ps and hold +10.00 ps (at least 5 ps each), 2 cells added
(at most 2), 1 removed (at most 1) and power 64.70211 mW (at most 64.7022). The frozen check kept
pins, outline, placement and clock tree with the tie cell as its one exception, and counted 7 nets
rerouted. ``signoff run --release`` on R19's build, at commit 795c23d with R19's
``runs/signoff.csv``, ended ``SIGNOFF PASS jiangxi_cal: 29 passed`` and ``30 passed`` on each of
``jiangxi_cal_hold_eco``, ``jiangxi_cal_leakage_eco``, ``jiangxi_cal_clamp_eco`` and
``jiangxi_cal_window_eco``, with every record check agreeing with ``runs/signoff.csv`` (22 of 22
items). ``signoff lock`` passes with ``tb/`` unchanged.

The project's own checks passed on the 1.4 database and netlist: views read back (``CHECK VIEWS
PASS``), scan shift through all eight chains against the chain report of 1.3, which the ECO
copied (``SCAN SHIFT PASS``), the four-state simulation with the version-3 bench (``FOURSTATE
PASS``), block figures, and a latency of exactly 30 cycles on each of the 32 subbands of the
netlist (``LATENCY subbands 32 min 30 max 30``). ``make window-hang`` on the 1.4 copy ended ``0 of
24 offsets hang`` and ``WINDOW TEST PASS``, and the proofs ended ``FORMAL PASS: 51 of 51 tasks as
expected in 1252 s``. The ECO's last measurement and sign-off differ by at most 0.005 ps at every
endpoint of both modes at SS and FF (``make endpoints-vs-signoff-window-eco``), and hold by
endpoint group did not change at FF (``make hold-groups-window-eco``). The Liberty views agree with
sign-off within 0.7 ps at every port, as on 1.3. Sign-off's port slacks themselves moved by up to
2 ps against 1.3 (``fft_*`` setup at SS 130.8 to 128.8 ps, ``est_*`` clock to output late 9.2 to
11.2 ps of margin), which the run did not trace further. The routed picture of 1.4 is byte for
byte that of 1.3, since the two new cells are smaller than a pixel of it.

.. list-table:: Times of the new steps in R19
   :header-rows: 1

   * - Step
     - Wall time (min)
     - Peak memory (GB)
   * - ``window-copy`` and ``window-synth``
     - 1.0
     - 0.3
   * - ``window-eco`` (check, edit and route, measurement, finish)
     - 15.6
     - 12.3
   * - ``signoff-window-eco`` (8 threads, beside the sign-off of 1.2 and 1.3)
     - 22.3
     - 8.0
   * - sign-off of 1.3 in the background (4 threads)
     - 37.5
     - 6.5
   * - ``mutant-proofs`` in the background (4 tasks, beside the reports)
     - 20.9
     - 0.4

What failed or went unchecked
-----------------------------

- The mend step did not run, because no miss was left after the route. Its failure path has
  never run.
- ``response_rdata[8]`` and the ID select's other endpoints were checked before the edit against
  5 ps for the added pin, not the AND2's 25 ps, since the rewire adds no gate. Against 25 ps,
  ``response_rdata[8]`` (+15.07 ps) would have stopped the ECO. The restored path through the
  select cannot be timed while its pin is tied and was first timed after the route.
- ``window_fault`` sweeps a single kind of fault (a skipped index) early in chain 0 with nothing
  pending, at one request phase for each clock ratio. It takes the offset at which a ``STATUS``
  read finds the fault's cycle as the execute offset of every kind of access, which rests on the
  bridge's path being the same for all requests (read from the specification, not tested).
  Faults while an estimate or fit is pending were not swept. The twelve runs take about 32 s
  together, against sign-off's 40 s, and 47.7 s were measured once with a compile beside them.
- The proof of the ``FIT`` reply holds for ``CONTEXTS`` = 32 and the fit macros' present
  arbitration. One link between its steps, the sum bank's record spacing inside ``cal_stream``,
  is a wire that the runner does not check. No cover reaches a chain end record, and the
  negative tasks of the chain spacing and fit bound fail on a freed setting or a lemma, not on
  the main guarantee under legal settings.
- ``cal_estimate`` alone can start a chain while the fit before is still in its code stage,
  which clears ``active`` early. The block cannot reach it (150 cycles of margin), but a change of
  the fit's arbitration or of ``CONTEXTS`` would have to keep that margin.
- The 1.3 figures of the ``window_fault`` failure come from the bench of the 1.4 copy built by
  hand on the RTL of the 1.3 copy, not from a sign-off run.
