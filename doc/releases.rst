Releases
========

Each release of ``jiangxi_cal`` is a commit with the fresh-clone sign-off run that it gave. From
release 1.0 on the RTL and the testbench are frozen, and every later release is an ECO script on
a copy of the database before it, with a sign-off configuration of its own. Releases 1.3, 1.4 and
1.5 change the function, so each one's change of the RTL, model, bench and cases is a patch
applied to a copy of the sources in the build, each after the one before. ``make`` still rebuilds every earlier
database, so each release can be compared with the one before it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Database
     - Sign-off configuration
     - Change
   * - 1.0
     - 43334a7
     - R14
     - ``07_final.odb``
     - ``signoff/jiangxi_cal.toml``
     - the block from RTL to GDS
   * - 1.1
     - 9f77e54
     - R15
     - ``08_hold_eco.odb``
     - ``signoff/jiangxi_cal_hold_eco.toml``
     - 8 delay cells at hold endpoints (5 in R16's rebuild)
   * - 1.2
     - 45bb033
     - R16
     - ``09_leakage_eco.odb``
     - ``signoff/jiangxi_cal_leakage_eco.toml``
     - threshold-flavour swaps for leakage
   * - 1.3
     - 2965104 (first built at 9bf49e3)
     - R18 (R17)
     - ``10_clamp_eco.odb``
     - ``signoff/jiangxi_cal_clamp_eco.toml``
     - ``STATUS`` bit 15 ``delay_clamped`` and ``ID`` version 2, a functional ECO
   * - 1.4
     - 795c23d
     - R19
     - ``11_window_eco.odb``
     - ``signoff/jiangxi_cal_window_eco.toml``
     - engine busy in a stream fault's cycle and ``ID`` version 3, a functional ECO
   * - 1.5
     - 2eaed46
     - R20
     - ``12_bridge_eco.odb``
     - ``signoff/jiangxi_cal_bridge_eco.toml``
     - no register access starts while ``rst_cfg_n`` is low, a functional ECO

Release 1.5
-----------

Release 1.5 fixes a defect of every earlier release at the register bridge. With both resets at
their minimum lengths, the ``clk_cal`` half could leave its reset before the port half had
cleared its request level, and then execute the request in flight: an ``ARM`` armed the engine
with reset settings, and a setting or flip write kept its value after both resets. At power-up
it executed whatever the port half's unreset flops held. From 1.5 ``rst_cfg_n`` also enters a
two-flop synchronizer on ``clk_cal``, and the ``clk_cal`` half starts no access while it is low
(:doc:`interface`, Resets). Ports, pins, record formats, the latency of 30 cycles, the register
map and the ``ID`` are those of 1.4. The ``ID`` stays at version 3 because no register or access
behaves differently outside a reset, and the reset order that avoids the defect on 1.0 to 1.4 is
harmless on 1.5 (:doc:`integration`, Known defect of releases 1.0 to 1.4).

The defect
   The port half clears its request level at the third ``clk_cfg`` edge after ``rst_cfg_n``
   falls, 10 to 15 ns after the fall, and ``clk_cal`` sees the level low two cycles later. The
   ``clk_cal`` half leaves a reset of minimum length about 8.1 ns after ``rst_cal_n`` falls. Its
   start condition (``request_sync && !acknowledge && !active``) had no term for the port
   half's reset, so it found the level still high and executed the held words, and the port
   half, in reset by then, never acknowledged the access. The reset minimums covered each
   domain's own synchronizer, but not the handshake from the other domain.

How the ECO works
   ``eco/bridge_eco.patch`` holds the change of the RTL and the bench: a ``cal_sync`` of
   ``rst_cfg_n`` on ``clk_cal`` in ``cal_control`` (``u_port_reset_sync``), the term
   ``!port_reset`` in the start condition of ``cal_cfg_target``, and a sweep of both resets
   against an access in flight in the bench run ``reset_both``. ``make bridge-copy`` applies it
   after the patches of 1.3 and 1.4 to a copy under ``build/bridge``, and ``make bridge-synth``
   synthesizes the copy with the frozen recipe. ``make bridge-eco`` then edits a copy of
   ``11_window_eco.odb`` by hand. The two synchronizer stages take the master, place, clock leaf
   and scan enable of the synchronized request register and follow it in its scan chain, with
   the inverter between them that synthesis puts there. The first stage takes the inverted reset
   pin from the net that feeds the ``clk_cfg`` synchronizer. Synthesis formed the start condition
   twice, as start and as its inverse, so the request input of each of those two gates is
   qualified: an AND2 where the gate takes the request, a NAND2 where it takes its inverse.
   Before any edit the ECO times, at SS, every endpoint behind the two gates' request inputs and
   the ``clk_cfg`` synchronizer's first stage against 25 ps for the added gate or wire. As for
   1.3 and 1.4, only the nets whose pins change are routed again, both modes are timed at SS and
   FF on a fresh extraction, and a setup miss under 5 ps goes back to the faster flavour of 1.1
   in place. The sign-off configuration proves the edit against the patched copy and names the
   two new registers under the frozen check's except with its reason.

What changed
Two synchronizer stages, the inverter between them, an AND2 and a NAND2 were added beside the
   bridge's synchronized request and the two start gates, two start cells got a new input net,
   and no start cell moved or was resized. The ECO routed ten nets again (sign-off's frozen
   check counts 13 rerouted), and no path needed mending. Setup at SS stayed at +5.88 ps, hold at
   FF at +10.00 ps, power went from 64.70211 to 64.70600 mW and leakage stayed at 1.17788 mW. The
   bench run ``reset_both`` passed on the patched RTL and in the gate-level runs on the 1.5
   netlist, and the four-state check passed on the routed 1.5 netlist and failed on that of 1.4.
   Run R20 built it at commit 2eaed46 and ended ``SIGNOFF PASS jiangxi_cal_bridge_eco: 29
   passed``, with 1.0 to 1.4 signed off again with R19's figures (``runs/r20_bridge_eco.rst``).

Release 1.4
-----------

Release 1.4 fixes two defects of every earlier release at the register port, the ``FIT`` window
hang and the lost ``ARM``. It keeps the engine busy in the cycle in which ``stream_fault`` is high
and raises the ``ID`` version to 3 (:doc:`interface`, Accesses around a stream fault). An access
that executes in that cycle is now handled as on any busy engine: a ``REF``, ``SUM`` or ``FIT``
access completes with ``cfg_error`` and changes nothing, an ``ARM`` is refused with ``cfg_error``
and sets ``STATUS.arm_refused``, and ``STATUS`` bit 0 reads 0. Everything else is as in 1.3: ports,
pins, record formats, the latency of 30 cycles, the 4,096-cycle bound on the codes, every other
register and the sequencing of the windows and the macros.

The defects
   The stream checker drops ``streaming`` and raises ``stream_fault`` in the cycle after it judges
   an out-of-order beat, and the clear that the fault causes is registered in ``cal_regs`` and
   reaches the engine one cycle later still. Up to 1.3 the idle condition
   (``!stream_busy && !estimate_busy``) ignores the fault, so in the fault's cycle the engine can
   read idle when no beat, drain or record is left in flight. A ``FIT`` read that executes there
   opens the window, its request reaches ``cal_unwrap`` in the clear's cycle, and the clear
   (``drop = arm || clear``) resets ``win_read_issued``, ``win_read_returned`` and ``win_fit_done``
   in the cycle of the grant. No done pulse comes, ``cal_regs`` waits for it, and no other access,
   ``ABORT`` included, can start until ``rst_cal_n``. The ``SUM`` and ``REF`` windows ignore the
   clear and always reply. An ``ARM`` that executes in the same cycle is acknowledged without error,
   and its ``arm`` meets the clear in the next cycle, which wins. The engine stays idle,
   ``STATUS.arm_refused`` stays clear, and software sees a successful arm that never happened.
   ``sim/fit_window_hang_tb.sv`` (``make window-hang``) found the hang on release 1.3 at the ports,
   at 1 of 24 offsets of the faulty beat against the read.

   Software avoids both on releases 1.0 to 1.3 by reading the ``FIT`` window or writing ``ARM``
   only after ``STATUS`` has shown the engine idle, with no ``ARM`` since, or only while no beats
   arrive, and by checking ``STATUS`` after every ``ARM`` (:doc:`integration`, Known defects of
   releases 1.0 to 1.3).

Why the idle condition
   Resetting the ``FIT`` reply line with ``rst_cal_n`` alone brings the done pulse back, but the
   clear also resets the macro enable of a grant in its cycle, so the reply would carry the word
   of an earlier read with no error, which is worse than a hang. Refusing the access keeps the
   rule that the windows answer only while the engine is idle, and software already retries a
   refused access. The same change closes the lost ``ARM``.

How the ECO works
   ``eco/window_eco.patch`` holds the change of the RTL and the bench: the fault in the idle
   condition of ``cal_regs``, ``ID`` version 3, and the bench's expectations and its run
   ``window_fault``, which sweeps an ``ARM`` over every cycle around a fault. ``make window-copy``
   applies it after ``eco/clamp_eco.patch`` to a copy under ``build/window`` and regenerates the
   cases there, and ``make window-synth`` synthesizes the copy with the frozen recipe. ``make
   window-eco`` then edits a copy of ``10_clamp_eco.odb`` by hand and writes
   ``build/flow/11_window_eco.{odb,def,v,spef}`` with the scan chain report, which is 1.3's,
   because the edit adds no register. The edit ANDs the inverted ``stream_fault`` into the idle
   condition with an AND2 beside each gate in which synthesis formed that condition (two gates,
   one for the windows, the read data and the error, one for the arm). Version 3 sets read bit 8 again,
   so the ID select goes back to the input of bit 8's OA211 that 1.3 tied to
   ``eco_clamp_rdata8_high``, and that tie cell, which then drives nothing, is removed. Before any
   edit the ECO times, at SS, every endpoint behind the chosen input of each idle gate, ``response_rdata[8]``
   and every other endpoint of the ID select, because bit 8 does not lie behind the idle net. As
   for 1.3, only the nets whose pins change are routed again, both modes are timed at SS and FF on
   a fresh extraction, and a setup miss under 5 ps goes back to the faster flavour of 1.1 in place.
   The sign-off configuration proves the edit against the patched copy, runs the patched bench on
   the patched RTL and on the 1.4 netlist, names the removed tie cell under the frozen check's
   except with its reason, and counts it in the goals.

What changed
   Two AND2 cells were added beside the two idle gates, the tie cell was removed and three start
   cells got a new input net, with no start cell moved or resized. Seven nets were routed again,
   and no path needed mending. Setup at SS went from +5.48 to +5.88 ps, hold at FF stayed at
   +10.00 ps, power went from 64.70212 to 64.70211 mW and leakage stayed at 1.17788 mW. ``make
   window-hang`` on the 1.4 copy passed with no offset hanging, and the bench run
   ``window_fault`` passed on the patched RTL and in the gate-level runs on the 1.4 netlist. Run
   R19 built it from a fresh clone at commit 795c23d and ended ``SIGNOFF PASS
   jiangxi_cal_window_eco: 29 passed``, with 1.0 to 1.3 signed off as in R18
   (``runs/r19_window_eco.rst``).

Release 1.3
-----------

Release 1.3 adds sticky ``STATUS`` bit 15 (``delay_clamped``), set as a code record with a clamped
true-time-delay code leaves, and raises the ``ID`` version to 2 (:doc:`interface`, Register
map). Everything else is as in 1.2: ports, pins, record formats, the latency of 30 cycles and
every other register. ``eco/clamp_eco.patch`` holds the change of the RTL, the model, the bench
and the case generator. ``make clamp-copy`` applies it to a copy of ``rtl/``, ``model/``,
``tb/`` and ``tests/`` under ``build/clamp`` and regenerates the cases there, and ``make
clamp-synth`` synthesizes the copy with the frozen recipe. ``make clamp-eco`` then edits a copy
of ``09_leakage_eco.odb`` by hand and writes ``build/flow/10_clamp_eco.{odb,def,v,spef}`` and
its scan chain report.

How the ECO works
   Four scan flops join the clock leaves of the registers that they extend (the delay code in
   ``cal_fit``, the egress holding register, the fit-invalid event and the sticky status bits),
   each placed beside that register and stitched after it in its scan chain. Twelve gates and a
   tie cell drive them and the read data: bit 8 of the read-data register is tied out of the ID
   select, and bits 9 and 15 each get one gate in front of the register word's read
   qualification. Every start cell is locked, only the nets whose pins change are routed again,
   and both modes are timed at SS and FF on a fresh extraction. A setup miss under 5 ps goes back
   to the faster flavour of 1.1, cell by cell in place. The sign-off configuration proves the
   edit against the patched copy (equiv, rtl), runs the patched bench on the patched RTL and on
   the 1.3 netlist, and checks against the 1.2 database that no start cell moved and that the
   clock tree changed only by the four new sinks.

What changed
   17 cells in R17: ``u_estimate.code_clamped``, ``u_estimate.u_egress.hold_clamped``,
   ``delay_clamped_event`` and ``u_control.u_regs.delay_clamped`` (``SDFHx1`` RVT, each within
   0.9 um of its neighbour and on its leaf, so every leaf's span stayed within 0.05 um), 12 gates
   and a tie cell. 50 nets were routed again. The router's new wires on two start nets that the
   edit loaded (``access_wdata[15]`` and the egress's not-sending net) cost four start paths 9 to
   13 ps, and the ECO took those four cells back to LVT, so setup at SS went from +6.94 to +5.48 ps.
   Hold at FF stayed at +10.00 ps, power went from 64.6946 to 64.7021 mW and leakage from 1.17786
   to 1.17788 mW. Run R17 built it from a fresh clone and ended ``SIGNOFF PASS
   jiangxi_cal_clamp_eco: 29 passed``, and 1.0 to 1.2 passed with it (``runs/r17_clamp_eco.rst``).
   R17's stage-manifest step failed, so run R18 built commit 2965104 from a fresh clone again.
   Every step passed, and every stage and sign-off figure equalled R17's
   (``runs/r18_release.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1 with a leakage ECO, a change after freeze with no RTL, test or flow
change. ``make leakage-eco`` copies ``08_hold_eco.odb`` and writes
``build/flow/09_leakage_eco.{odb,def,v,spef}``, from which the views, the GDS (``make
leakage-eco-gds``) and the ECO's sign-off configuration are made. That configuration has the 1.1
database as its frozen start, keeps logic, pins, outline, clock tree, placement and every routing
and via layer, and adds goals for leakage, power, setup and hold. Run R16 built it from a fresh clone and ended
``SIGNOFF OPEN jiangxi_cal_leakage_eco: 28 passed; open: goals``, with the leakage goal as the one
open item, so release 1.2 is not signed off on that goal. ``signoff run --release`` passed on the
1.0 and 1.1 databases (29 and 30 passed) and failed on 1.2 on that goal alone. The run record is
``runs/r16_leakage_eco.rst``.

How the ECO works
   Every flop and logic cell below RVT is a candidate, and the clock tree (its buffers and dummy
   loads, the clock entry buffers and the clock gates, 1,225 cells) stays as it is. The flavours
   of a cell share one footprint, pin layout and routing obstruction in the kit's abstracts, which
   the script checks for every pair before the first swap, so a swap moves no cell and changes no
   wire. The extracted parasitics of the start therefore hold after every swap. In one session
   with SS and FF and the functional constraints, the candidates are tried from the most setup
   slack down: a cell goes to RVT (an SLVT cell to LVT if RVT is too slow) when the worst setup
   through its pins stays at 7 ps or more and its hold does not fall below 7 ps. Both modes are
   then measured at SS and FF, one corner and mode a session, on a fresh extraction. A miss would
   send the swapped cells on its worst path back to their start flavour, one at a time.

What changed
   11,254 cells in one round in R16: 8,974 flops and 2,000 logic cells from LVT to RVT, and 280
   SLVT cells to LVT or RVT. SLVT fell from 0.87% to 0.31% of the cells. Leakage at TT went from
   1.2065 to 1.1779 mW in ``signoff run`` (the standard cells' part from 46.4 to 17.8 uW) and
   power from 65.06 to 64.69 mW. Setup at SS went from +7.07 to +6.94 ps and hold at FF from
   +10.02 to +10.00 ps. No cell moved, no cell was added or removed and no net was rerouted.

The leakage goal, first set and then restated
   Release 1.2's leakage goal was first set at half of release 1.1's leakage, 0.603 mW. That
   figure counted the nine SRAM macros, which leak 1.160 mW in their typical views and which no
   swap of standard cells touches, so the goal was out of reach of any swap, and R16 ended
   ``SIGNOFF OPEN`` on it. Three attempts were made: the swap by slack, ``repair_timing
   -recover_power`` (9,538 flavour swaps after 4,831 resizes were taken back, 17.8 uW of
   standard-cell leakage left at TT against 14.0 uW in the project's report, and its session had
   to route globally, which changed the wires), and every standard cell in RVT without regard to
   timing, which leaves 1.167 mW at TT.

   After R16 the goal was restated on the part that a swap changes: the SRAMs' leakage plus half
   of release 1.1's standard-cell leakage, both from ``signoff run`` on R16's 1.1 database
   (1.16010 mW and 0.04638 mW), so 1.1832 mW. R16's 1.2 database leaks 1.1779 mW and meets it.
   Release 1.2 counts as signed off only from a run that gives ``SIGNOFF PASS`` on it: R17
   ended ``SIGNOFF PASS jiangxi_cal_leakage_eco: 29 passed`` on a 1.2 database equal to R16's in
   every stage.


Release 1.1
-----------

Release 1.1 is release 1.0 with a hold ECO, a change after freeze with no RTL, test or flow
change. ``make hold-eco`` copies ``07_final.odb`` and writes ``build/flow/08_hold_eco.{odb,def,v,spef}``,
from which the views, the GDS (``make hold-eco-gds``) and the ECO's sign-off configuration, with
the 1.0 database as its frozen start and goals of 5 ps for setup and hold, are made. Run R15 built
it from a fresh clone: ``SIGNOFF PASS jiangxi_cal: 28 passed`` and ``SIGNOFF PASS
jiangxi_cal_hold_eco: 29 passed``, and ``signoff run --release`` passed on both (29 and 30
passed). The run record is ``runs/r15_hold_eco.rst``.

Cause of the hold gap of 1.0
   The ECO stage of 1.0 repaired hold with ``repair_timing``, which times the nets that it creates
   or splits with its placement estimate, not with the SPEF of the routed block. At the sum-bank
   write data ``u_sum3.u_macro/wd_in[48]`` it read its buffer at +13.7 ps and left the path, which
   routed and extracted read +2.4 ps. The estimate loaded the two split nets with 1.7 and 2.4 fF
   too much, 11.3 ps of delay in all. The hold ECO therefore decides on extracted parasitics after
   every round, one corner and mode a session.

What changed
   8 ``HB1xp67`` delay cells and no buffer, seven at SRAM write data and one at a scan input. They
   were legalized into the gaps with no cell of 1.0 moved, and 16 nets were rerouted with no router
   marker, in one round. Hold at FF went from +2.91 to +8.50 ps (worst endpoint now
   ``u_sum3.u_macro/wd_in[2]``, which lost 1.95 ps of coupling when a neighbour was rerouted),
   setup at SS stayed at +11.51 ps, and the endpoints under 10 ps of hold at FF went from 8 to 1.

.. list-table:: Hold by endpoint group, 1.0 and 1.1 (run R15)
   :header-rows: 1

   * - Endpoint group
     - Endpoints
     - Worst hold at FF, 1.0 / 1.1 (ps)
     - Under 10 ps at FF, 1.0 / 1.1
   * - SRAM write data
     - 459
     - 2.91 / 8.50
     - 7 / 1
   * - SRAM address and controls
     - 93
     - 10.23 / 10.23
     - 0 / 0
   * - flop scan inputs
     - 9,395
     - 9.50 / 10.02
     - 1 / 0
   * - flop data inputs
     - 9,389
     - 10.21 / 10.21
     - 0 / 0
   * - clock-gate enables
     - 35
     - 95.40 / 95.40
     - 0 / 0
   * - output ports
     - 107
     - 51.52 / 51.52
     - 0 / 0

Hold at SS did not change (+23.05 ps). The 1.0 figures here are those of the database that R15
rebuilt, which is not R14's: from detailed routing on, R15 gave setup +11.51 and hold +2.91 ps
where R14 had +7.07 and +2.41 ps, while the stages before it repeated R12's figures. At every one
of the 19,483 setup and 19,478 hold endpoints, in both modes at SS and FF, the ECO's last
measurement and sign-off differ by at most 0.005 ps. The Liberty views of the ECO's database
agree with sign-off within 0.8 ps at every port and corner.

R16 rebuilt 1.0 with R14's figures, not R15's (``runs/r16_leakage_eco.rst``), so its hold ECO
started from +2.41 ps and put five delay cells at SRAM write data, for hold at FF of +10.02 ps and
``SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed``. Release 1.2 is made from that database.

Release 1.0
-----------

Release 1.0 contains the RTL, the reference model and its cases, the testbench, the SDC of both
modes, the flow from synthesis to GDS with its ECO stage, the sign-off configuration with the
locked limits, and the scripts that build and check the hand-off views (``make views``, ``make
check-views``): GDS, abstract LEF, Liberty at SS and FF (late and early files), routed netlists
with and without physical cells, SPEF at SS and FF and the SDC of each mode at each corner.
``doc/integration.rst`` is the integration note for the team that places the block, and
``doc/liberty_comparison.rst`` compares the Liberty views with sign-off at every port.
``signoff run --release`` on R14's build ended ``SIGNOFF PASS jiangxi_cal: 29 passed``.

After the release, commit ee3e930 changed how the Liberty views are written. Their clock arcs now
hold for the BUFx2's slew at the clock pins, and every input carries a capacitance range. In the
R14 views the port slack differed from sign-off's by a nearly uniform amount per clock and corner,
up to 8.1 ps at SS. Rebuilt at ee3e930 on R14's database, the views agree with sign-off within
0.6 ps at every port. The flow and sign-off figures do not depend on the views, so only the views
and the two generated documents changed.

The hold gap of 1.0 at FF (+2.4 ps at ``u_sum3.u_macro/wd_in[48]``, below the block's own 5 ps)
and its cause were closed by release 1.1.
