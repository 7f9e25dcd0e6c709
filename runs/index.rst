Runs
====

One row per run that decided something. Slack is at SS in ``func`` (hold at FF) from the flow's
own estimate at the stage reached, not from sign-off extraction, except where a row says sign-off.
``signoff.csv`` holds the main figures of run R19, the release run of 1.4, for the five sign-off
configurations (``jiangxi_cal`` on the 1.0 database, ``jiangxi_cal_hold_eco`` on the hold ECO's,
``jiangxi_cal_leakage_eco`` on the leakage ECO's, ``jiangxi_cal_clamp_eco`` on the clamp ECO's,
``jiangxi_cal_window_eco`` on the window ECO's), written by ``signoff run --record``, and
``stage_manifest.tsv`` the content hash of each of its stages, written by ``make
stage-manifest``. The rows of the first four are those of R17 and R18 too. The stage run times
and peak memory of the fresh-clone runs are in their record. Area is standard-cell area with
the macros, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_synthesis_recipe` (default ABC script)
     - 5b58fd5
     - synthesis
     - -148.5
     - -66,669
     - not run
     - not run
     - not run
     - 6,694 cells
   * - :doc:`r01_synthesis_recipe` (``&nf`` at 600 ps)
     - 5b58fd5
     - synthesis
     - +62.4
     - 0
     - not run
     - not run
     - not run
     - 6,896 cells
   * - :doc:`r02_first_placement`
     - 9af2f38
     - placement
     - -0.3
     - -0.3
     - -10.7 (before the tree)
     - not run
     - not run
     - 18,458 (56%)
   * - :doc:`r03_clock_tree_and_global_route`
     - 0ec865c
     - global route
     - -100.5
     - -100.5
     - +10.1
     - 0
     - not run
     - see record
   * - :doc:`r04_reference_pin_access`
     - 0ec865c
     - detailed route, stopped in pin access
     - as R03
     - as R03
     - as R03
     - 0
     - 2 pins without access
     - as R03
   * - :doc:`r05_clock_tree_wire_estimate` (run 3)
     - 69b32bd
     - clock tree
     - -10.6
     - -14.3
     - +9.4
     - 0 (global route probe)
     - not run
     - 53,125 cells
   * - :doc:`r06_reference_via_access`
     - c95110c
     - pin access, scratch sessions and the full design
     - not run
     - not run
     - not run
     - not run
     - 0 pins without access
     - not run
   * - :doc:`r07_first_routed_block`
     - eea0d59
     - GDS and a full sign-off run
     - -7.5 (sign-off)
     - -7.5 (sign-off)
     - -5.5 (sign-off)
     - 0
     - 184 router markers
     - 53,323 cells
   * - :doc:`r08_signoff_fixes`
     - 29b52df
     - GDS and a full sign-off run
     - +15.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 2 router markers
     - 58,563 cells
   * - :doc:`r09_full_signoff`
     - f7c05f3
     - GDS, SIGNOFF PASS
     - +5.2 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 58,519 cells
   * - :doc:`r10_hold_buffers_and_clock_entry`
     - 745f62f
     - GDS and a full sign-off run
     - +8.2 (sign-off)
     - 0
     - -4.5 (sign-off)
     - 0
     - 0
     - 49,501 cells
   * - :doc:`r11_flow_against_signoff`
     - 22f8b93
     - timing and ECO sessions on the R09 databases
     - +5.15 (flow, equal to sign-off)
     - 0
     - +2.85 (flow, equal to sign-off)
     - not run
     - 0 (ECO repair path)
     - as R09
   * - :doc:`r12_fresh_clone_signoff` (R12)
     - 3e033e6
     - fresh clone, ``make signoff``, SIGNOFF PASS, 13 of 15 steps
     - +6.88 (sign-off)
     - 0
     - +2.41 (sign-off)
     - 0
     - 0
     - 49,607 cells
   * - :doc:`r12_fresh_clone_signoff` (R13)
     - 4eb7337
     - fresh clone, ``make signoff``, SIGNOFF PASS, 13 of 15 steps
     - +7.07 (sign-off)
     - 0
     - +2.41 (sign-off)
     - 0
     - 0
     - 49,715 cells
   * - :doc:`r12_fresh_clone_signoff` (R14, release 1.0)
     - 43334a7
     - fresh clone, ``make signoff``, SIGNOFF PASS, 15 of 15 steps
     - +7.07 (sign-off)
     - 0
     - +2.41 (sign-off)
     - 0
     - 0
     - 49,715 cells
   * - :doc:`r15_hold_eco` (R15, 1.0 rebuilt)
     - 9f77e54
     - fresh clone, ``make signoff``, SIGNOFF PASS (``jiangxi_cal``)
     - +11.51 (sign-off)
     - 0
     - +2.91 (sign-off)
     - 0
     - 0
     - 49,701 cells
   * - :doc:`r15_hold_eco` (R15, release 1.1)
     - 9f77e54
     - hold ECO, SIGNOFF PASS (``jiangxi_cal_hold_eco``), 18 of 18 steps
     - +11.51 (sign-off)
     - 0
     - +8.50 (sign-off)
     - 0
     - 0
     - 49,709 cells
   * - :doc:`r16_leakage_eco` (route stage twice more on R15's build)
     - 6bef915
     - route, the same routed DEF three times, also on 6 cores
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 49,591 cells
   * - :doc:`r16_leakage_eco` (leakage ECO on R15's build, slack read in the wrong unit)
     - 083c468
     - leakage ECO round 1, 198 misses
     - -0.29
     - -0.40
     - +10.00
     - 0
     - not run
     - 49,709 cells
   * - :doc:`r16_leakage_eco` (leakage ECO on R15's build)
     - 083c468
     - leakage ECO, one round, no miss
     - +6.99
     - 0
     - +10.00
     - 0
     - not run
     - 49,709 cells
   * - :doc:`r16_leakage_eco` (R16, 1.0 rebuilt)
     - 45bb033
     - fresh clone, ``make signoff``, SIGNOFF PASS (``jiangxi_cal``)
     - +7.07 (sign-off)
     - 0
     - +2.41 (sign-off)
     - 0
     - 0
     - 49,715 cells
   * - :doc:`r16_leakage_eco` (R16, 1.1 rebuilt)
     - 45bb033
     - hold ECO, SIGNOFF PASS (``jiangxi_cal_hold_eco``)
     - +7.07 (sign-off)
     - 0
     - +10.02 (sign-off)
     - 0
     - 0
     - 49,720 cells
   * - :doc:`r16_leakage_eco` (R16, release 1.2)
     - 45bb033
     - leakage ECO, SIGNOFF OPEN (``jiangxi_cal_leakage_eco``, leakage goal pending)
     - +6.94 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,720 cells
   * - :doc:`r17_clamp_eco` (clamp ECO on R16's build)
     - fffd9e5
     - clamp ECO, 17 cells, 4 mended; signoff all checks but record (no row yet)
     - +5.48 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,737 cells
   * - :doc:`r17_clamp_eco` (clamp ECO on R16's build, event gate on the OR3)
     - not committed
     - second form of the event gate, 6 mended
     - +5.56
     - 0
     - +10.00
     - 0
     - not run
     - 49,737 cells
   * - :doc:`r17_clamp_eco` (R17, 1.0 to 1.2 rebuilt)
     - 9bf49e3
     - fresh clone, ``make signoff``, SIGNOFF PASS on all three, every stage as R16's
     - +7.07, +7.07, +6.94 (sign-off)
     - 0
     - +2.41, +10.02, +10.00 (sign-off)
     - 0
     - 0
     - 49,715, 49,720, 49,720 cells
   * - :doc:`r17_clamp_eco` (R17, release 1.3)
     - 9bf49e3
     - clamp ECO, SIGNOFF PASS (``jiangxi_cal_clamp_eco``)
     - +5.48 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,737 cells
   * - :doc:`r18_release` (R18, 1.0 to 1.3 rebuilt)
     - 2965104
     - fresh clone, ``make signoff``, all 36 steps passed, SIGNOFF PASS on all four, every stage as R17's
     - +7.07, +7.07, +6.94, +5.48 (sign-off)
     - 0
     - +2.41, +10.02, +10.00, +10.00 (sign-off)
     - 0
     - 0
     - 49,715, 49,720, 49,720, 49,737 cells
   * - :doc:`r19_window_eco` (R19, 1.0 to 1.3 rebuilt)
     - 795c23d
     - fresh clone, ``make signoff``, SIGNOFF PASS on all five, every stage up to ``10_clamp_eco`` as R18's
     - +7.07, +7.07, +6.94, +5.48 (sign-off)
     - 0
     - +2.41, +10.02, +10.00, +10.00 (sign-off)
     - 0
     - 0
     - 49,715, 49,720, 49,720, 49,737 cells
   * - :doc:`r19_window_eco` (R19, release 1.4)
     - 795c23d
     - window ECO, SIGNOFF PASS (``jiangxi_cal_window_eco``)
     - +5.88 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,738 cells
   * - :doc:`r20_bridge_eco` (development build, release 1.5)
     - a08de58 and the uncommitted 1.5 code
     - stages rebuilt on a new machine; the tree stage's netlist differed from R19's, and 1.4 read 64.70303 mW; bridge ECO and its sign-off (all but record passed)
     - +5.30 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,732 cells
   * - :doc:`r20_bridge_eco` (R20, 1.0 to 1.4 rebuilt)
     - 2eaed46
     - fresh clone from the tree stage (second run, equal to R19's), ``make signoff``, SIGNOFF PASS on all six, figures of 1.0 to 1.4 as R19's
     - +7.07, +7.07, +6.94, +5.48, +5.88 (sign-off)
     - 0
     - +2.41, +10.02, +10.00, +10.00, +10.00 (sign-off)
     - 0
     - 0
     - 49,715, 49,720, 49,720, 49,737, 49,738 cells
   * - :doc:`r20_bridge_eco` (R20, release 1.5)
     - 2eaed46
     - bridge ECO, SIGNOFF PASS (``jiangxi_cal_bridge_eco``)
     - +5.88 (sign-off)
     - 0
     - +10.00 (sign-off)
     - 0
     - 0
     - 49,743 cells
