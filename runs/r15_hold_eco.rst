R15: release 1.1, the hold ECO on the released database
========================================================

Release 1.0 (commit 43334a7, run R14) held hold at FF to +2.41 ps at the write data of a sum-bank
SRAM, ``u_stream.u_sumbank.u_sum3.u_macro/wd_in[48]``, below the block's own margin of 5 ps. Its
ECO stage had aimed at 10 ps and stopped, and the cause was not known. This record gives the
cause, the ECO of release 1.1 (``eco/hold_eco.tcl``, ``make hold-eco``), and the release run.

Cause
-----

Three scratch sessions were run with ``eco/probe_sessions.tcl`` on R14's build, none saving
anything.

**The two-corner session reads what the one-corner report reads.** On R14's ``07_final.odb`` with
sign-off's FF SPEF, the path to ``wd_in[48]`` at FF was reported once with the FF views alone
(``SESSION=one``, as ``flow/final_report.tcl`` and sign-off time it) and once with SS and FF
loaded and the SPEF read for each corner (``SESSION=two``, as the 1.0 ECO session reads it). The
two reports are the same line for line, to 0.001 ps, apart from the ``Corner: ff`` header of the
second: slack +2.407 ps, data arrival 271.537 ps, clock at the macro pin 228.790 ps, reconvergence
pessimism 17.661 ps, library hold time 50.000 ps (the SRAM's typical view, with its 10% derate on
cell delay, which does not touch a check). The worst hold of the whole block was 2.41 ps in
both. With the flow's own extraction (``07_final.spef``) the two-corner session read 2.407 ps
too. So neither the corner that the SRAMs' single view is bound to, nor its derate, nor the
clock arrival at the macro clock pin, nor the SPEF read for each corner differs between the
sessions.

The same two sessions on R15's rebuilt 1.0 database (``07_final.odb`` with sign-off's FF SPEF of
R15, same pin) again differ only in the ``Corner: ff`` line of the second report
(``diff`` of the two reports). The path, side by side (delay and time in ps):

.. list-table::
   :header-rows: 1

   * - line of the report
     - one corner (FF views only)
     - two corners (SS and FF loaded)
   * - ``updated_word[48]`` CLK
     - 1.418, 182.630
     - 1.418, 182.630
   * - ``updated_word[48]`` QN (SDFHx1)
     - 44.248, 226.877
     - 44.248, 226.877
   * - ``hold9013/Y`` (BUFx2)
     - 22.716, 251.344
     - 22.716, 251.344
   * - ``_51800_/Y`` (INVx1)
     - 17.324, 270.145
     - 17.324, 270.145
   * - ``u_sum3.u_macro/wd_in[48]``, data arrival
     - 0.596, 270.741
     - 0.596, 270.741
   * - ``u_sum3.u_macro/clk``
     - 3.517, 227.373
     - 3.517, 227.373
   * - clock uncertainty
     - 8.000, 235.373
     - 8.000, 235.373
   * - clock reconvergence pessimism
     - -17.542, 217.830
     - -17.542, 217.830
   * - library hold time (typical view)
     - 50.000, 267.830
     - 50.000, 267.830
   * - slack
     - 2.910
     - 2.910

**The 8 ps come from the repair's own estimate of the nets that it splits.** The third session
repeated the 1.0 ECO stage on R14's routed database (``06_route.odb`` with ``06_route.spef``,
``SESSION=repair``): before the repair ``wd_in[48]`` read -0.663 ps, as in the stage's report.
``repair_timing -hold -hold_margin 10`` put the buffer ``hold9013`` (BUFx2) after the flop's QN,
and then read the path at **+13.664 ps**, so it went on to other endpoints. Routed and extracted,
the same path read **+2.407 ps** (R14's ``06_eco.odb``). The data path, as the repair saw it and
as extraction found it (FF, ps and fF):

.. list-table::
   :header-rows: 1

   * - pin
     - repair's view: cap, slew, delay
     - extracted: cap, slew, delay
   * - flop ``updated_word[48]`` QN
     - 7.967, 50.1, 48.07
     - 6.246, 41.1, 44.17
   * - ``hold9013/A`` (wire)
     - 50.3, 1.78
     - 41.4, 1.75
   * - ``hold9013/Y`` (BUFx2)
     - 6.024, 23.0, 26.72
     - 3.576, 15.3, 22.70
   * - ``_51800_/A`` (wire)
     - 23.9, 2.36
     - 15.8, 1.38
   * - ``_51800_/Y`` (INVx1)
     - 5.197, 31.2, 19.61
     - 5.197, 29.7, 17.26
   * - arrival at ``wd_in[48]``
     - 282.739
     - 271.537

The repair times a net that it creates or splits with its placement estimate (the platform's
per-layer wire resistance and capacitance, ``setRC.tcl``), not with the SPEF of the unchanged
nets. On these two short nets the estimate gave 1.7 and 2.4 fF more load than extraction found,
which slowed the flop, the buffer and the inverter by 3.9, 4.0 and 2.4 ps and the wires by 1 ps:
11.3 ps in all, the whole of the gap. Before the buffer, the flop drove the inverter over a
longer wire (62 ps of slew); the buffer took that load off the flop, so once routed it added only
3.1 ps of delay, not 14.3.

**What the repair must do instead.** Decide and stop on extracted parasitics, not on its own
estimate: insert, legalize, reroute, extract and time again one corner and mode a session, and
repeat while an endpoint is below the target. The repair's estimate serves only to choose a
cell, with a guard above the target for the error seen here. ``eco/hold_eco.tcl`` does this. Its
measurement is ``flow/final_report.tcl``, whose figures equal sign-off's to 0.01 ps (run record
R11; for this run at every endpoint, below).

To repeat the scratch sessions on a build of 1.0 (``FLOW_DIR`` and ``REPORT_DIR`` set as in the
Makefile, ``SDC_FUNC=constraints/jiangxi_cal_func.sdc``, ``CORNER=ff``,
``PIN='u_stream.u_sumbank.u_sum3.u_macro/wd_in[48]'``)::

    DB=build/flow/07_final.odb SPEF=build/signoff/full/parasitics/FF.spef SESSION=one openroad -exit -no_init eco/probe_sessions.tcl
    DB=build/flow/07_final.odb SPEF=build/signoff/full/parasitics/FF.spef SESSION=two openroad -exit -no_init eco/probe_sessions.tcl
    DB=build/flow/06_route.odb SPEF=build/flow/06_route.spef SESSION=repair openroad -exit -no_init eco/probe_sessions.tcl

The ECO
-------

``make hold-eco`` copies ``07_final.odb`` of the 1.0 flow and runs rounds of:

#. extraction and timing at SS and FF in ``func`` and ``shift``, a session each
   (``flow/final_report.tcl``), every endpoint's hold kept;
#. stop when every endpoint has at least 5 ps of hold at SS and FF in both modes, setup at SS has
   at least 5 ps in both modes, and no slew or capacitance limit is broken;
#. otherwise, in one session with both corners and the extracted SPEF, a delay cell (HB1xp67, grown
   to HB2 to HB4xp67, then a second in front) at every endpoint below 10 ps (the target and a 5 ps
   guard), placed at the endpoint's pin and grown until the session reads the aim at FF, and
   never so far that setup at SS falls below 10 ps; a round takes the endpoints whose worst hold is
   in ``func``, or else those of ``shift``, with that mode's SDC;
#. fill taken out, every other cell locked, the new cells legalized into the gaps (a cell of 1.0
   that moved or changed stops the ECO), the nets of the new cells ripped up and rerouted, fill
   put back, and the router's retry after DRT-1231 kept; a new router marker or an unrouted net
   stops the ECO.

After three rounds with a miss left, the ECO fails. Its files are in
``build/flow/reports/hold_eco/``: ``summary.txt``, each round's endpoints, cells and rerouted nets.

Release run
-----------

Commit 9f77e54 was cloned afresh, ``build/`` linked to an empty cache folder, and built by one
``make signoff THREADS=8 RECORD=1 RUN_NAME=R15``. The figures below come from that run's build,
and from ``scripts/endpoint_compare.py`` and ``scripts/hold_groups.py`` run afterwards on the same
build (the commands of ``make endpoints-vs-signoff-hold-eco`` and ``make hold-groups-hold-eco``,
which joined the Makefile after the release commit). Each of the two scripts was seen to stop with an error on a copy of
its input in which one slack had been replaced by a word.

**The rebuilt 1.0 database is not R14's.** Synthesis, placement, the tree and global routing gave
R12's figures again (46,882 cells after synthesis; at global route 49,591 cells, setup +10.0 ps and
hold +8.0 ps on the estimate, 532 and 221 delay cells), but the routed block's figures did not: the ECO
stage of 1.0 found hold at -1.53 ps at FF (R12 to R14: -1.51 ps) and setup at +2.47 ps, and
inserted 110 buffers, not 124. R15 ran on a newly provided machine, where the cache folders of
R14 were gone; the cause of the difference was not traced. ``signoff run`` on this rebuilt 1.0 database ended ``SIGNOFF PASS
jiangxi_cal: 28 passed``, with setup +11.51 ps at SS and hold +2.91 ps at FF, at the same pin as in
R14 (``u_sum3.u_macro/wd_in[48]``; R14: +7.07 and +2.41 ps). The hold ECO started from this
database, so its before-figures are R15's, not R14's.

**The ECO.** Round 0 measured one endpoint under 5 ps and eight under the 10 ps aim, all in
``func`` at FF (``shift`` read the same slack at the same pins). Round 1 put one ``HB1xp67`` at
each of the eight, legalized with no cell of 1.0 moved, rerouted the 16 nets that they split, with
no router marker, and measured again: no endpoint under 5 ps at SS or FF in either mode, so the ECO
stopped after one round, in 16 minutes (965 s, 12.2 GB at the peak). Delay cells: 8 ``HB1xp67_ASAP7_75t_R``;
buffers: none. The DRT-1231 retry was not needed. At each endpoint (FF, ``func``; the ECO
session's own prediction on unrouted new nets, then extraction after rerouting):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold before (ps)
     - predicted (ps)
     - hold after (ps)
     - setup at SS before, after (ps)
   * - ``u_sum3.u_macro/wd_in[48]``
     - 2.91
     - 17.93
     - 19.12
     - 538.02, 495.01
   * - ``u_sum1.u_macro/wd_in[11]``
     - 5.68
     - 13.27
     - 14.68
     - 533.36, 511.02
   * - ``u_sum1.u_macro/wd_in[41]``
     - 9.13
     - 17.12
     - 18.64
     - 532.11, 506.53
   * - ``u_context1.gen_context[2].context_i[8]`` SI
     - 9.50
     - 23.87
     - 27.29
     - 658.99, 619.75
   * - ``u_sum1.u_macro/wd_in[47]``
     - 9.63
     - 17.23
     - 19.10
     - 527.13, 503.97
   * - ``u_sum3.u_macro/wd_in[42]``
     - 9.74
     - 32.47
     - 36.15
     - 530.51, 460.68
   * - ``u_sum3.u_macro/wd_in[15]``
     - 9.81
     - 31.58
     - 38.73
     - 511.34, 442.58
   * - ``u_sum3.u_macro/wd_in[5]``
     - 9.85
     - 31.28
     - 36.33
     - 524.18, 459.55

The session's prediction was low by 1.2 to 7.2 ps, on the safe side: it times the new nets without
wire. One endpoint that the ECO did not touch lost hold: ``u_sum3.u_macro/wd_in[2]`` went from
10.45 to 8.50 ps. Its own wire is unchanged in the SPEF, but it ran beside ``net5893``, the net
that the ECO split in front of ``wd_in[5]``; once that net was rerouted, the 2.25 fF of coupling
between the two (which extraction adds to ground) was gone, the net's load fell from 5.31 to
3.77 fF and its data arrived 1.95 ps earlier. This is what the 5 ps guard is for, and it is now
the block's worst hold.

**Before and after.** Extracted parasitics, ``flow/final_report.tcl`` (``round0`` is the copy of
the rebuilt 1.0 database, ``round1`` the ECO's); sign-off read the same figures (below).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 rebuilt (R15)
     - 1.1, after the ECO
   * - setup at SS, ``func``
     - +11.51 ps (``u_control.response_rdata[19]``)
     - +11.51 ps (same)
   * - setup at SS, ``shift``
     - +595.48 ps
     - +595.48 ps
   * - hold at FF, ``func`` and ``shift``
     - +2.91 ps (``u_sum3.u_macro/wd_in[48]``)
     - +8.50 ps (``u_sum3.u_macro/wd_in[2]``)
   * - hold at SS, ``func`` and ``shift``
     - +23.05 ps (``u_context0.gen_context[5].gen_shadow.shadow_i[12]`` SI)
     - +23.05 ps (same)
   * - hold endpoints under 10 ps at FF, each mode
     - 8
     - 1
   * - slew and capacitance limits
     - none broken (slew slack 35.6 ps at SS)
     - none broken (same)
   * - placed standard cells (taps aside, as sign-off counts)
     - 49,701
     - 49,709
   * - standard-cell area (sign-off)
     - 8,011.20 um2
     - 8,011.67 um2
   * - wire, vias (sign-off)
     - 340,405 um, 513,258
     - 340,416 um, 513,302

Hold by endpoint group, the worse of ``func`` and ``shift`` (``scripts/hold_groups.py``):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst hold at FF before, after (ps)
     - worst hold at SS before, after (ps)
     - under 10 ps at FF before, after
   * - SRAM write data
     - 459
     - 2.91, 8.50
     - 73.61, 79.98
     - 7, 1
   * - SRAM address and controls
     - 93
     - 10.23, 10.23
     - 81.88, 81.88
     - 0, 0
   * - flop scan inputs
     - 9,395
     - 9.50, 10.02
     - 23.05, 23.05
     - 1, 0
   * - flop data inputs
     - 9,389
     - 10.21, 10.21
     - 23.58, 23.58
     - 0, 0
   * - clock-gate enables
     - 35
     - 95.40, 95.40
     - 186.84, 186.84
     - 0, 0
   * - output ports
     - 107
     - 51.52, 51.52
     - 110.12, 110.12
     - 0, 0

**The ECO's reading against sign-off's.** ``scripts/endpoint_compare.py`` set the ECO's last
measurement (``round1``) beside the per-endpoint slack of ``signoff run`` on the ECO's database,
at every endpoint of both modes at SS and FF, setup and hold: 19,483 setup and 19,478 hold
endpoints in each of the eight sets, all present on both sides, and the largest difference in
any set was 0.005 ps, the rounding of the flow's figures to 0.01 ps. At the eight endpoints of
the ECO, sign-off read 19.121, 14.682, 18.644, 27.286, 19.099, 36.147, 38.729 and 36.331 ps (in
the order of the table above), within 0.005 ps of the ECO. ``make flow-vs-signoff-hold-eco``
agrees at the worst endpoints (difference +0.00 in every row).

**Sign-off.** ``signoff run`` on the ECO's configuration (``signoff/jiangxi_cal_hold_eco.toml``)
ended ``SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, with the goals ``hold_slack_ns`` (0.008501, at least 0.005) and
``setup_slack_ns`` (0.011514, at least 0.005) passed. Its frozen check against the rebuilt 1.0
database kept ``logic``, ``pins``, ``outline``, ``clock_tree`` and ``placement`` with 0 changes
each, and counted 8 cells added, 0 removed, 0 resized, 0 moved and 16 nets rerouted.

The ten worst hold paths at FF after the ECO (``func``; ``shift`` reads the same), from ``make
risk-paths`` on sign-off's FF SPEF:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - +8.50
     - ``u_sumbank.u_accumulate3.updated_word[2]``
     - ``u_sum3.u_macro/wd_in[2]``
   * - +10.02
     - ``u_unwrap.u2_weight_x[3]``
     - ``u_unwrap.u2_phase_unwrapped[19]`` SI
   * - +10.06
     - ``u_unwrap.u5_word0[0]``
     - ``u_unwrap.u_fit0.u_macro/wd_in[0]``
   * - +10.13
     - ``u_context1.gen_context[1].context_q[17]``
     - ``u_context1.gen_context[0].context_q[19]`` SI
   * - +10.18
     - ``u_estimate.fit_word1[11]``
     - ``u_unwrap.u_fit1.u_macro/wd_in[11]``
   * - +10.19
     - ``u_context1.gen_context[5].context_i[3]``
     - ``u_context1.gen_context[4].context_i[0]`` SI
   * - +10.19
     - ``u_estimate.code_record[45]``
     - ``u_unwrap.u_fit2.u_macro/wd_in[49]``
   * - +10.20
     - ``u_estimate.code_record[44]``
     - ``u_unwrap.u_fit2.u_macro/wd_in[48]``
   * - +10.21
     - ``u_sumbank.record_element[2]``
     - ``sum_element[2]`` D
   * - +10.21
     - ``u_despread0.u_imaginary.low_carry``
     - ``u_despread0.u_imaginary.product[0]`` D

Four of the ten end at SRAM write data, against seven of ten in R14. No endpoint is under 10 ps
but the first.

Steps and run time
~~~~~~~~~~~~~~~~~~

All 18 steps of ``make signoff`` passed (``signoff: 18 passed, 0 failed``): ``flow``,
``hold-eco``, ``signoff`` (1.0: ``SIGNOFF PASS jiangxi_cal: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``), ``signoff-hold-eco``, ``views``, ``check-views``,
``flow-vs-signoff``, ``flow-vs-signoff-hold-eco``, ``risk-paths``, ``clock-report``,
``liberty-compare``, ``scan-shift`` (eight chains of 1,174 or 1,175 flops shifted through the
ECO's netlist, one lockup latch), ``fourstate``, ``block-figures`` (49,709 standard cells, 3,316
taps, 434 SLVT), ``netlist-latency`` (30 cycles on each of 32 subbands on ``08_hold_eco.v``),
``integration-figures``, ``image`` and ``stage-times``. ``signoff run --release`` on the
same build, each configuration with its own output folder and 7 jobs side by side, ended
``SIGNOFF PASS jiangxi_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
and ``SIGNOFF PASS jiangxi_cal_hold_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``; the record check of each compared its 22 items against ``runs/signoff.csv``.

From ``scripts/stage_times.py`` on the run's ``/usr/bin/time`` files (``build/stage_times.rst``,
set here in the order of the run). No other run shared the cores during the flow stages; a CI run
(``.ci/run``, 6 threads) shared them during the first 15 minutes.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Wall time (min)
     - Peak memory (GB)
   * - ``01_synth``
     - 0.9
     - 0.3
   * - ``02_floorplan``
     - 0.3
     - 0.8
   * - ``03_pdn``
     - 1.0
     - 1.4
   * - ``04_place``
     - 5.7
     - 1.3
   * - ``05_cts``
     - 3.2
     - 1.5
   * - ``06_route``
     - 18.2
     - 12.1
   * - ``06_eco``
     - 14.9
     - 12.4
   * - ``07_final``
     - 3.4
     - 1.4
   * - ``08_gds``
     - 0.1
     - 0.6
   * - ``flow`` (the stages above)
     - 47.7
     - 12.4
   * - ``08_hold_eco``
     - 16.1
     - 12.2
   * - ``09_hold_eco_gds``
     - 0.1
     - 0.6
   * - ``signoff-background`` (1.0, 4 jobs, beside the ECO)
     - 28.7
     - 6.9
   * - ``signoff-hold-eco`` (8 jobs)
     - 16.2
     - 7.6
   * - ``views``
     - 5.8
     - 1.2
   * - ``check-views``
     - 1.1
     - 0.5
   * - ``flow-vs-signoff``, ``flow-vs-signoff-hold-eco``
     - 0.0
     - 0.1
   * - ``risk-paths``
     - 2.3
     - 1.1
   * - ``clock-report``
     - 2.0
     - 1.1
   * - ``liberty-compare``
     - 3.7
     - 1.1
   * - ``scan-shift``
     - 1.2
     - 0.7
   * - ``fourstate``
     - 0.1
     - 0.2
   * - ``block-figures``
     - 0.2
     - 0.9
   * - ``netlist-latency``
     - 4.3
     - 0.9
   * - ``integration-figures``, ``image``
     - 0.1
     - 0.4

``make signoff`` took 114 minutes from start to end (15:24 to 17:18), with a peak of 12.4 GB in the
routing and ECO stages. The 1.0 sign-off ran beside the hold ECO and ended 12.5 minutes after it.
