R17: release 1.3, the delay-clamp status bit as a functional ECO
================================================================

Release 1.2 left software no way to tell a clamped true-time-delay code from a true 0 or 63.
Release 1.3 adds sticky ``STATUS`` bit 15 (``delay_clamped``) and ``ID`` version 2
(:doc:`../doc/interface`, Register map). The frozen RTL, flow and earlier ECOs must still rebuild
their own databases, so the change is one patch on a copy of the sources and a hand edit of the
routed netlist of 1.2, proved by the equivalence check. This record gives the edit, the
development run on R16's build and the release run R17.

The patch
---------

``eco/clamp_eco.patch`` changes ``rtl/``, ``model/``, ``tb/`` and ``tests/`` in a copy under
``build/clamp`` (``make clamp-copy``), where the cases are regenerated with the patched model.
The folders themselves are as released, so ``signoff lock`` and the tests of 1.0 to 1.2 are
untouched.

- RTL: ``x_ttd_clamped`` is registered beside the delay code in ``cal_fit`` (set when
  ``x_delay[13]`` or any of bits 12:6 is set), ``hold_clamped`` beside the egress holding register,
  ``delay_clamped_event`` beside ``fit_invalid_event`` (sending, the flag set and bit 42 clear),
  and the sticky bit ``delay_clamped`` beside the other sticky bits in ``cal_regs``. The ID
  version goes from 1 to 2.
- Model: bit 15 for every valid fit whose unclamped code lies below 0 or above 63, with six new
  unit tests (both ends, exactly 0 and 63, an invalid fit). Each was seen to fail on a wrong
  model.
- Cases: the new ``clamp`` case has three bursts (true 0 and 63 with nothing clamped, eight
  clamps at each end, eight invalid fits and no clamp), and the generator stops if a burst misses
  its purpose. Of the existing cases only ``stress/counts_0.hex`` changes (0x7C00 to 0xFC00).
- Bench: version 2, the clear mask 0xFF00, and runs ``clamp`` and ``clamp_status``. The second
  lines a register access up with the cycle in which a clamped record leaves, from the ports
  alone, to test a clear in the event's cycle and an ``ABORT`` in the cycle before
  (``tb/README.rst`` in the patched copy). On release 1.2's RTL both new runs fail, as do
  ``registers``, ``reset_cfg`` (ID) and ``stress`` (0x7C01 against 0xFC00).

The bench patch was written from the specification change, not from the RTL patch.

The edit
--------

``eco/clamp_eco.tcl`` works on a copy of ``09_leakage_eco.odb``. It finds every net by
structure from register names, so it does not depend on the names that a build gives its repair
cells, and it stops if a gate is not of the expected kind.

1. On the start database, at SS in the functional mode, the three changed read-data registers had
   about 15 ps of setup at their D pins and 342 and 349 ps through the pins that get a gate, far
   more than the 25 ps allowed for it. The check was seen to fail with a target of 400 ps.
2. Bit 8 loses the ID select: its inverse is a factor of an OA211 of the bit's product, and that
   input is tied high by a new tie cell. Bits 9 and 15 each get one gate in front of the A2 input
   of the OA211 that qualifies the register word with the read (an AND2 with the ID select's
   inverse, an OA21 with the sticky bit and the status select).
3. The four flops are ``SDFHx1`` of their neighbours' flavour (RVT), on the neighbour's clock leaf
   and scan enable, and follow it in its scan chain. The ECO writes its own chain report
   (``build/flow/10_clamp_eco_chains.txt``). Twelve gates and the tie drive them and the read data.
4. Every start cell is locked while the new cells are legalized, and the 50 nets whose pins
   changed (including the four leaf nets) are routed again. Both modes are then timed at SS and
   FF on a fresh extraction, one corner and mode a session. A setup miss under 5 ps is mended by
   taking cells on its worst path back to their 1.1 flavour, which moves no wire, and the block
   is measured again. A miss left after that stops the ECO.

Development runs on R16's build
-------------------------------

The first full run on R16's build gave setup at SS of -0.29 ps after the route, with four
endpoints under 5 ps. They were not on the edited paths: ``u_ref0.u_macro/wd_in[36]`` lost 9.1 ps
because ``u_control.access_wdata[15]``'s output net, which also feeds the reference window's
check bits, was routed again with the sticky bit's gate on it, and ``est_data[52]``, ``[19]`` and
``[25]`` lost 12 to 13 ps because the buffered not-sending net of the egress (``net5335``), which
gates those port flops, was routed again with the event's gate on it. Mending took those four
cells back to LVT, and setup came to +5.48 ps.

A second attempt took the event gate's not-sending input from the OR3 in front of that buffer and
placed the gate beside it. The port flops then lost 14 ps instead (the OR3 is an x1 cell), six
endpoints fell under 5 ps, and mending reached +5.56 ps with six cells. That is no better, and it
breaks the rule of placing new gates by their loads, so the first form was kept.

``signoff run`` of ``jiangxi_cal_clamp_eco`` on that build passed every check except record,
which had no row yet: equiv and rtl against the patched copy, frozen (17 added, 0 removed or
moved, 4 resized), bench and gatesim with the patched bench, mutants 29 of 30 and 19 of 20 with
the same two survivors as 1.2, setup +5.48 ps, hold +10.00 ps, power 64.7021 mW against 64.6946 mW
for 1.2. Of that 7.5 uW the 17 new cells draw 6.00 uW and the four leaf buffers 1.26 uW more, which
sets the power goal at 64.695 + 0.008 mW.

The release run
---------------

Commit 9bf49e3 was cloned afresh, ``build/`` linked to an empty cache folder, and built by one
``make signoff THREADS=8 RECORD=1 RUN_NAME=R17``. It took 142 minutes
and up to 12.3 GB. Of its 37 steps 36 passed. The stage-manifest step failed because
``scripts/stage_manifest.py`` did not know the stage ``10_clamp_eco``::

   stage_manifest: unknown stage 10_clamp_eco; stages are synth, 02_floorplan, ..., 09_leakage_eco

Commit 61b4cf8 added the stage, and ``make stage-manifest`` then ran on R17's build: every stage
from synthesis to ``09_leakage_eco`` has R16's hash, so R17 repeated R16 bit for bit, and the
clamp ECO's hashes are new rows.

Releases 1.0 to 1.2 rebuilt with R16's figures to the last digit: setup +7.07 ps and hold +2.41 ps
on 1.0, five delay cells and hold +10.02 ps on 1.1, 11,254 swaps, setup +6.94 ps and leakage
1.1779 mW on 1.2. The clamp ECO then gave exactly the development run's result: the same 17 cells
in the same places, setup -0.29 ps after the route and +5.48 ps after mending the same four
cells.

.. list-table:: ``signoff run`` in R17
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

With its leakage goal restated (at most 1.1832 mW), release 1.2 passes sign-off for the first
time. The goals of 1.3 are met: setup and hold at least 5 ps, 17 cells added (at most 17) and
power 64.7021 mW (at most 64.703). ``signoff run --release`` on R17's build:
``SIGNOFF PASS jiangxi_cal: 29 passed``, and ``30 passed`` on each of ``jiangxi_cal_hold_eco``,
``jiangxi_cal_leakage_eco`` and ``jiangxi_cal_clamp_eco``, with every record check agreeing with
``runs/signoff.csv`` (22 of 22 items each). These ran at commit 61b4cf8 on R17's build. A first
release run of 1.0 at 9bf49e3 failed on record alone::

   FAIL  record       21 of 22 items passed
           fail measured: 1 recorded figures were not measured: leakage_power_mw

because ``make signoff`` had written ``leakage_power_mw`` rows into ``runs/signoff.csv``, which
signoff's release run does not count as measured figures. Commit 61b4cf8 took those rows and the
step that wrote them out. ``signoff lock`` passes with ``tb/`` unchanged, and CI passed at
449f0af, 11 of 11 steps.

The ECO's last measurement and sign-off differ by at most 0.005 ps at every endpoint of both
modes at SS and FF (``make endpoints-vs-signoff-clamp-eco``). Setup endpoints at SS under 20 ps
went from 573 to 588, and the worst is now ``est_data[37]`` at +5.48 ps, which the route cost
12.4 ps and which stayed just above the target, so it was not mended. IR drop on the worse rail
stayed at 0.70%. The own checks passed on the 1.3 netlist: scan shift through all eight chains
against the ECO's chain report (chains of 1,174 to 1,177 flops), the four-state simulation with
the patched bench (version 2), and a latency of exactly 30 cycles on every subband with the
patched bench and the regenerated cases.

.. include:: r17_clamp_tables.inc

Under the edit's tables, sign-off's other figures of 1.3: IR drop 0.70% (4.9 mV on VSS), clock
slew 52.9 ps at TT, port registers within 20.3 ps of their mean arrival at SS, DRC with no marker
outside the 17 rules that stock blocks break (30,979 markers there against 30,962 on 1.2), and
LVS with no open, short or unlabelled port.

The ten worst setup paths at SS are in ``build/risk_paths/risk_paths_func_SS.txt`` of the run;
their endpoints are the egress port flops and the reference write data named above.

Stage and step times of R17 (``scripts/stage_times.py``), those of the new steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (min)
     - Peak memory (GB)
   * - ``clamp-copy`` and ``clamp-synth``
     - 1.0
     - 0.3
   * - ``clamp-eco`` (check, edit and route, two measurements, mend, finish)
     - 18.4
     - 12.3
   * - ``signoff-clamp-eco`` (8 threads, beside the leakage ECO's sign-off)
     - 18.0
     - 7.3
   * - sign-off of 1.0, 1.1 and 1.2 in the background (4 threads each)
     - 27.6, 28.7, 28.6
     - 6.5, 8.6, 6.8


What failed or went unchecked
-----------------------------

- The setup margin of 1.3 is thin: +5.48 ps against the 5 ps goal, on ``est_data[37]``. Rerouting
  the egress's buffered not-sending net with one more load cost the port flops 12 to 13 ps, and
  the second attempt (the gate on the net in front of the buffer) cost as much. A third form of
  the event gate that loads neither net was not found with the netlist as it is.
- The mend step ran on real misses here (four cells), but its failure path, a miss left after
  mending, has never run.
- The ECO finds its nets by the structure of the 1.2 netlist and stops if a gate is not of the
  expected kind. A rebuild whose repair changes those cones would stop it, not mis-edit it; that
  stop has not been seen.
- The power goal is release 1.2's figure of R16 plus the edit's share measured on R16's build.
  It holds because R17 repeated R16; a rebuild of 1.2 with other figures would need it derived
  again.
- ``clamp_status`` accepts either outcome for an ``ABORT`` whose write executes in the cycle just
  before the record, since the interface only promises no record after the acknowledge. It
  requires the record to be stopped one cycle earlier. At a ``clk_cal`` period that divides 5 ns
  the run cannot place its request and ends at its watchdog, as ``reset_cal`` does.
- Sign-off's mutant draw on the patched design left the two survivors of 1.2. A second draw
  (``--seed 2``, on R16's build) caught 30 of 30 and 18 of 20 in control, with two new survivors
  that no test was written for: ``x_count == 17`` stuck at 1 as the load condition of
  ``x_center`` in ``cal_fit`` (its inputs hold from count 16 on, so it looks equivalent at the
  ports, not proved) and ``u5_pending`` stuck at 0 in the unwrap's write request (a write that a
  read blocks; not analysed whether the bench can reach it).
- The DRT-1231 retry of the ECOs has still never run, and the ASAP7 technology LEF has no antenna
  rules.

