R10: hold buffers and the clock entry
=====================================

R09 signed off with 9,674 hold buffers, a sixth of its 58,519 cells, and with hold at +2.8 ps.
The README and R08 spoke of about 5,700, which was only the count inserted on the global routes.
The tree stage had already put in 3,972 (2,372 endpoints at a 10 ps margin), and the global-route
stage another 5,702 (5,698 endpoints at 20 ps). Every one was a ``BUFx2_ASAP7_75t_R``.

Cause
-----

We traced each hold buffer of the R09 netlist forward to the pins it feeds. Scan inputs took
most of them: 5,804 ``SI`` pins sat behind hold buffers, 4,674 behind one, 637 behind two, 376
behind three and 109 behind four or five. Functional ``D`` pins accounted for 167 and the SRAM
write data for a few dozen. Three things added up:

* The chains were stitched along a Hilbert curve after placement, before the tree existed. Only
  4,429 of the 9,397 links joined two flops on the same leaf net. Every other link crossed
  between leaves, and many crossed between the register tree and a gated context tree, whose
  arrivals differ by up to 60 ps at SS.
* A direct ``QN`` to ``SI`` link at FF has little hold slack even inside one leaf: the
  clock-to-output time less the hold time and the 8 ps uncertainty. A margin of 10 ps at the
  tree and 20 ps on the global routes therefore put a buffer on nearly every link.
* The platform's dont-use list bars every ``*xp*`` cell, the delay cells ``HB1xp67`` to
  ``HB4xp67`` among them, so hold repair strung ``BUFx2`` cells where one delay cell would do.

The clock entered through a different fault. Each clock pin drove its tree's first buffers
directly, about 150 um away across the block, through the port's driving cell. That wire alone
took 168 ps at SS, and its 170 ps slew reached the first buffers.

Fix
---

* After the tree is built, ``flow/cts.tcl`` reorders each chain (``scan_reorder`` in
  ``flow/scan.tcl``). Flops on one leaf net follow each other, groups keep the order of their
  first flop on the curve, synchronizer pairs and the lockup latch stay as stitched, and each
  chain starts and ends on the leaves nearest the mean clock arrival of the ``fft_*`` and
  ``est_*`` registers, because the scan ports make those flops port registers too. Buffers left
  without loads by the new links are removed (8). The chain report that ``make scan-shift``
  reads is written by this step.
* Hold repair may use the kit's delay cells (``HB*xp67`` in RVT), and only hold repair.
* The hold margin is 0 at the tree and 5 ps on the global routes. The remaining misses are left
  to repair on extracted parasitics after routing.
* A ``BUFx16f`` stands right under each clock pin (``clk_cal_entry``, ``clk_cfg_entry``) and
  drives the trunk to the tree. Every sink moves by the same delay, so balance is unchanged.

Run
---

Flow scripts of commit 745f62f, stages run one by one in a second checkout (floorplan to place
by ``make``, then the tree, routing and finish stages directly), with the finish stage of the
previous commit. Then ``make gds`` and ``signoff run signoff/jiangxi_cal.toml -j 8``, and
``scripts/clock_report.tcl`` at SS, TT and FF on sign-off's parasitics.

The reorder put 8,259 of the 9,397 links inside a leaf. The tree stage then found 516 hold
endpoints at a 0 ps margin and inserted 532 delay cells; the global-route stage found 122 at
5 ps and inserted 127. Global routing had no overflow, and detailed routing ended with no marker
(340 mm of wire, 512,298 vias) in 19.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - hold cells
     - 9,674 ``BUFx2``
     - 659 ``HB4xp67``
   * - cells (taps, decaps and fill aside)
     - 58,519
     - 49,501
   * - setup at SS, ``func`` (sign-off)
     - +5.2 ps
     - +8.2 ps
   * - hold at FF (sign-off)
     - +2.8 ps
     - -4.5 ps, 6 endpoints, 7.3 ps in all
   * - port registers from the mean arrival, SS
     - 29.2 ps
     - 19.8 ps
   * - ``clk_cal`` insertion at SS, register clock pins
     - 310 to 371 ps
     - 269 to 330 ps
   * - ``clk_cal`` pin slew at SS
     - 170 ps
     - 20 ps
   * - worst clock slew at TT (sign-off)
     - 53.0 ps
     - 53.0 ps
   * - static drop, worse rail
     - 0.66%
     - 0.70%

Every other check of sign-off passed. The run ended ``SIGNOFF FAIL`` on slack (the hold misses
above) and on the record check, whose cell area and wire length now differ from R09's recorded
figures. The worst hold path links ``u_stream.reference0_i[9]`` on the register tree to
``u_stream.u_context1.gen_context[12].context_i[0]`` behind a context clock gate, with the
capture clock 61 ps later at SS. It misses at every corner (-1.1 ps at SS), so the flow's
global-route estimate judged this link more than 5 ps better than extraction did.

The port-register bar is 5% of the period at ASAP7 (40.7 ps) in sign-off's clocks check, not
30 ps as the R09 record and README said. We keep 30 ps as our own aim.

Open after this run: the hold misses, for repair on extracted parasitics after routing, and
the flow's global-route margins, to be set from the measured gap between the global-route
estimate and extraction.
