R02: first placement of the full design
=======================================

Commit 9af2f38 (RTL as of 5b58fd5, flow as committed there), ``make place THREADS=8`` into
a build folder of its own. Synthesis by the R01 recipe, 46,891 cells before placement, 9,396 flops
swapped for SDFH scan flops and stitched into eight chains of 1,174 and 1,175 flops.

The floorplan script derived a die of 291.60 x 116.64 um from the synthesized area; with taps the
first floorplan is at 54.9% utilization. Global placement ran timing-driven at a target density
of 0.55.

The first attempt left the scan-enable net unbuffered. The functional SDC holds ``scan_en`` at 0
by case analysis, and neither ``buffer_ports`` nor ``repair_design`` touches a net under case
analysis, so 9,400 SE pins hung on one input:

::

   u_stream.u_ingress.port_q0[11]$_DFF_P_/SE  320.00 129217.36 -128897.36 (VIOLATED)

The place script now lifts the case while the ports are buffered and the design repaired, and
reads the SDC again before timing repair. The electrical report is then empty.

::

   place: before timing repair, setup WNS -267.9 ps   (first attempt, default ABC script)
   setup WNS -0.3 ps, TNS -0.3 ps
   hold WNS -10.7 ps, TNS -543.1 ps                    (before the tree; not judged here)
   cells 47679: LVT 12045 (25.3%) RVT 35557 (74.6%) SLVT 77 (0.2%)

Placed setup at SS in ``func``, with scan flops and clock gates in and ideal clocks, is -0.3 ps,
inside the 41 ps (5% of the period) that this stage aims at. The worst stage of each unit that the
plan named as a risk:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - worst overall: ``u_estimate.u_unwrap.u2_weight_x[11]`` to ``u3_sxp_sum[20]`` (the 20-row
       carry-save tree of the sum of w x u)
     - -0.3
   * - worst rotator stage: ``u_estimate.u_cordic.stage[1].u_x_adder.carry_in`` to
       ``stage[1].x_reg[21]``
     - +6.4
   * - reference read: ``u_stream.u_refmem.u_ref0.u_macro/rd_out[15]`` to ``lane0_word[15]``
       (239.8 ps clock to output with the 10% derate, 63.7 ps of wire)
     - +455.2

The scripted floorplan check (``scripts/check_floorplan.tcl``) passes every item on this
database, and ``signoff run --early`` on it passes lock, placement, exceptions, constrained and
sdc. Not checked at this stage: the clock tree, routing, hold and parasitics from extraction.
