R12 to R14: sign-off from a fresh clone
=======================================

Each of these runs is one ``make signoff THREADS=8 RECORD=1`` in a fresh clone of the commit,
with ``build/`` linked to an empty cache folder. R14 is the release run, and its figures stand in
the README and in ``runs/signoff.csv``.

Trial build
-----------

Before R12, the flow of R10 with the ECO stage and the route margins of R11 ran stage by stage in
a second checkout. With hold repair on the global routes allowed to break setup, its 221 delay
cells took setup on the global-route estimate from +10.0 to -28.6 ps. The route stage no longer
allows that (commit 3e033e6). The ECO stage then met its first real repair on this build: hold at
FF was -0.80 ps at two scan inputs on extracted parasitics, and the ECO inserted 13 cells,
rerouted 26 nets with no router marker, and ended at +2.96 ps hold and +2.77 ps setup in 17
minutes.

R12 (commit 3e033e6)
--------------------

The tree stage inserted 532 delay cells at 516 endpoints and the global-route stage 221 at 218,
now without breaking setup (+10.0 ps setup, +8.0 ps hold on the estimate, 49,591 cells). Detailed
routing ended with no marker. On extracted parasitics the ECO stage found hold at -1.51 ps at FF
on two scan inputs, inserted 16 cells, rerouted 32 nets, and left setup at +6.88 ps and hold at
+2.41 ps. ``signoff run`` ended ``SIGNOFF PASS jiangxi_cal: 28 passed``. Of the 15 steps, two
failed, both in the project's scripts:

* ``block-figures`` stopped on the die-area goal that joined the locked limits at RTL freeze,
  which it did not know. It now compares that goal (34,012 of at most 34,400 um2), and fails when
  the goal is set to 34,000.
* ``stage-times`` read its own time file, which is empty while the step runs. It now leaves that
  file out.

R13 (commit 4eb7337)
--------------------

The ECO margins went from 0 to 5 ps for setup and hold, because flat timing of a chip with such
blocks has read hold inside a block 4 to 6 ps worse than the block alone. Everything up to the
routed database was the same as in R12. The ECO repair session found 125 endpoints under the
10 ps that it aims at, inserted 124 buffers, rerouted 248 nets with no marker and reported a hold
WNS of +10.02 ps. The one-corner report after it read +2.41 ps at FF, at the write data of the
sum-bank SRAM ``u_sum3`` (``wd_in[48]``), whose typical-only view asks 50 ps of hold. The same
path in R12's sign-off report:

::

   Startpoint: u_stream.u_sumbank.u_accumulate3.updated_word[48]$_DFF_P_
   Endpoint: u_stream.u_sumbank.u_sum3.u_macro
      0.1836 ^ u_stream.u_sumbank.u_accumulate3.updated_word[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2278 ^ .../QN
      0.2522 ^ hold9013/Y (BUFx2_ASAP7_75t_R)
      0.2709 v _51800_/Y (INVx1_ASAP7_75t_R)
      0.2715 v u_stream.u_sumbank.u_sum3.u_macro/wd_in[48] (fakeram_256x64)
      0.2287 ^ u_stream.u_sumbank.u_sum3.u_macro/clk (fakeram_256x64)   (13-sink leaf)
      0.0500   library hold time
      0.0024   slack (MET)

The two readings part at these macro pins only. Both sessions read the macros' single typical
view for both corners, and why the two-corner repair session reads the paths 8 ps better is not
yet found. The miss stays open, as the README lists.
Sign-off passed as in R12, with setup +7.07 ps and hold +2.41 ps.

R14 (commit 43334a7), the release run
-------------------------------------

The release run repeated R13's flow figures: the same cells, the same ECO and the same slack.
``signoff run`` ended ``SIGNOFF PASS jiangxi_cal: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` and wrote 20 figures to ``runs/signoff.csv``. All 15 steps passed (``signoff: 15 passed, 0 failed``). ``signoff run --release`` on the same build then ended ``SIGNOFF PASS jiangxi_cal: 29 passed``, with the record check comparing against the figures just written.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R14
   * - setup at SS, ``func``
     - +5.2 ps
     - +7.07 ps (``u_control.response_rdata[23]``)
   * - hold at FF, both modes
     - +2.8 ps
     - +2.41 ps (``u_sum3.u_macro/wd_in[48]``)
   * - hold cells
     - 9,674 ``BUFx2``
     - 753 ``HB4xp67`` before routing, 124 ``BUFx2`` in the ECO stage
   * - standard cells (taps, decaps and fill aside)
     - 58,519
     - 49,715
   * - port registers from the mean arrival, SS / TT / FF
     - 29.2 / 22.6 / 18.7 ps
     - 20.2 / 16.5 / 14.4 ps
   * - ``clk_cal`` insertion at the registers, SS
     - 310 to 371 ps
     - 269 to 330 ps
   * - ``clk_cal`` pin slew, SS
     - 170 ps
     - 20 ps
   * - clock slew at the registers, TT
     - 53.0 ps
     - 53.0 ps
   * - wire, vias
     - 328 mm, 542,915
     - 340 mm, 512,180
   * - static drop, worse rail
     - 0.66%
     - 0.70%
   * - power at the workload (TT)
     - 65.1 mW
     - 65.1 mW

Stage run time and peak memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/stage_times.py`` on the run's ``/usr/bin/time`` files (``build/stage_times.rst``).
The flow stages come first, then the steps of ``make signoff`` (``flow`` spans the stages). Other
runs shared the 15 cores during R14's flow stages.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Wall time (min)
     - Peak memory (GB)
   * - ``01_synth``
     - 1.1
     - 0.3
   * - ``02_floorplan``
     - 0.3
     - 0.8
   * - ``03_pdn``
     - 1.1
     - 1.4
   * - ``04_place``
     - 7.7
     - 1.3
   * - ``05_cts``
     - 3.8
     - 1.5
   * - ``06_route``
     - 20.3
     - 12.3
   * - ``06_eco``
     - 14.7
     - 12.5
   * - ``07_final``
     - 3.3
     - 1.4
   * - ``08_gds``
     - 0.1
     - 0.6
   * - ``flow``
     - 52.4
     - 12.5
   * - ``views``
     - 5.8
     - 1.2
   * - ``check-views``
     - 1.1
     - 0.5
   * - ``signoff``
     - 15.1
     - 7.5
   * - ``flow-vs-signoff``
     - 0.0
     - 0.1
   * - ``risk-paths``
     - 1.9
     - 1.1
   * - ``clock-report``
     - 1.9
     - 1.1
   * - ``liberty-compare``
     - 4.1
     - 1.1
   * - ``scan-shift``
     - 1.4
     - 0.7
   * - ``fourstate``
     - 0.1
     - 0.2
   * - ``block-figures``
     - 0.3
     - 0.9
   * - ``netlist-latency``
     - 4.2
     - 0.9
   * - ``integration-figures``
     - 0.0
     - 0.2
   * - ``image``
     - 0.1
     - 0.4

The steps of ``make signoff`` took 88 minutes together, with a peak of 12.5 GB in the
routing and ECO stages. ``signoff run`` used 8 jobs.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make flow-vs-signoff`` on the run, the flow's final report on its own extraction against
sign-off's timing reports, in ps (capacitance in fF):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner, mode
     - Flow
     - Sign-off
     - Endpoint or pin
   * - setup WNS
     - SS, ``func``
     - +7.07
     - +7.07
     - ``u_control.response_rdata[23]$_DFFE_PP_/D``
   * - setup WNS
     - SS, ``shift``
     - +595.72
     - +595.72
     - ``cfg_rdata[6]$_SDFFE_PP0P_/D``
   * - hold WNS
     - FF, ``func`` and ``shift``
     - +2.41
     - +2.41
     - ``u_stream.u_sumbank.u_sum3.u_macro/wd_in[48]``
   * - hold WNS
     - SS, ``func`` and ``shift``
     - +21.75
     - +21.75
     - ``u_stream.u_context0.gen_context[5].gen_shadow.shadow_i[12]$_DFF_P_/SI``
   * - slew slack
     - SS, both modes
     - +35.56
     - +35.56
     - ``place5815/A``
   * - slew slack
     - FF, both modes
     - +123.01
     - +123.01
     - ``place5815/A``
   * - capacitance slack
     - SS, both modes
     - +15.00
     - +15.00
     - ``_45007_/Y``
   * - capacitance slack
     - FF, both modes
     - +13.81
     - +13.81
     - ``_45007_/Y``

TNS is 0 in every row. Setup at FF agrees too (+210.15 ps in ``func``, +698.11 ps in ``shift``,
where the flow names another endpoint of the same slack). The global-route estimate had setup at
+10.0 ps and hold at +8.0 ps, the margins it repairs to, and extraction took both down, setup by
3 ps at the read-back paths and hold by up to 9.5 ps before the ECO stage.

Clocks
~~~~~~

``make clock-report`` on sign-off's parasitics, one corner a session. Insertion is the nominal
clock arrival at the registers' clock pins, from the clock pin. Each clock pin feeds a
``BUFx16f`` right under it.

::

  SS  clk_cal  insertion 269.0 to 330.5 ps over 9248 register clock pins, spread 61.5 ps, worst slew 71.2 ps
      clk_cfg  insertion 104.0 to 107.4 ps over 157 register clock pins, spread 3.5 ps, worst slew 19.2 ps
      port registers on clk_cal: 161, mean 297.4 ps, largest distance from the mean 20.8 ps (u_stream.lookup_row[10])
      clk_cal  pin slew 19.9 ps, entry buffer input 23.6 ps
  TT  clk_cal  insertion 213.1 to 257.7 ps over 9248 register clock pins, spread 44.6 ps, worst slew 53.0 ps
      clk_cfg  insertion 78.1 to 81.5 ps over 157 register clock pins, spread 3.4 ps, worst slew 14.9 ps
      port registers on clk_cal: 161, mean 233.0 ps, largest distance from the mean 15.5 ps
      clk_cal  pin slew 13.7 ps, entry buffer input 15.7 ps
  FF  clk_cal  insertion 179.1 to 216.6 ps over 9248 register clock pins, spread 37.5 ps, worst slew 44.2 ps
      clk_cfg  insertion 63.6 to 67.2 ps over 157 register clock pins, spread 3.6 ps, worst slew 13.2 ps
      port registers on clk_cal: 161, mean 196.6 ps, largest distance from the mean 12.7 ps
      clk_cal  pin slew 10.6 ps, entry buffer input 11.8 ps

The worst clock slew, 53.0 ps at TT against 60, is at ``u_stream.u_sumbank.u_sum2.enable``, as in
R09. Sign-off's own port-register figures are 20.2, 16.5 and 14.4 ps, against a bar of 40.7 ps.
The spread of 61.5 ps at SS over all registers is between the register tree and the gated context
trees, and the scan chains' reorder keeps most links inside one leaf (R10).

Liberty views against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-compare`` compares each port's slack through the Liberty views, in a chip that
holds nothing but the block, with sign-off's slack for the same port (``doc/liberty_comparison.rst``
has the whole table). Liberty slack less sign-off's, in ps, over each group of ports; a positive
difference means the views are optimistic. "R14" is the views of the run itself; "ee3e930" is the
views rebuilt on R14's database after the release, with the clock arcs written for the BUFx2's
slew at the clock pins and a capacitance range on every input (the cause is in
``doc/integration.rst``, section Timing models).

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - R14, SS
     - R14, FF
     - ee3e930, SS
     - ee3e930, FF
   * - ``fft_*`` (82)
     - setup
     - -3.3 to -3.1
     - -1.4 to -1.3
     - -0.1 to +0.0
     - -0.0 to +0.0
   * - ``fft_*`` (82)
     - hold
     - +7.4 to +8.0
     - +3.0 to +3.3
     - -0.2 to -0.1
     - -0.2 to -0.1
   * - ``est_*`` (65)
     - clock to output, late
     - +7.2 to +7.6
     - +3.1 to +3.4
     - +0.2 to +0.5
     - +0.2 to +0.5
   * - ``est_*`` (65)
     - clock to output, early
     - -3.7 to -3.4
     - -1.8 to -1.6
     - -0.5 to -0.2
     - -0.5 to -0.2
   * - ``cfg_*`` inputs (66)
     - setup
     - -3.3
     - -1.4 to -1.3
     - -0.1 to -0.0
     - -0.0 to +0.0
   * - ``cfg_*`` inputs (66)
     - hold
     - +8.0 to +8.1
     - +3.2 to +3.3
     - -0.2 to -0.1
     - -0.2 to -0.1
   * - ``cfg_*`` outputs (34)
     - clock to output, late
     - +7.3 to +7.6
     - +3.0 to +3.4
     - +0.1 to +0.5
     - +0.1 to +0.4
   * - ``cfg_*`` outputs (34)
     - clock to output, early
     - -3.9 to -3.5
     - -1.9 to -1.5
     - -0.6 to -0.2
     - -0.6 to -0.2

Known-risk paths
~~~~~~~~~~~~~~~~

``make risk-paths`` on sign-off's parasitics, setup at SS in ``func``. Read data from each
reference (167 um long, turned along the south and north edges) to the multipliers:

::

  reference hop                                objects  slack (ps)  startpoint -> endpoint
  u_ref0   read pins to capture flops              39     +404.02  u_ref0.u_macro/rd_out[37] -> u_refmem.lane0_word[37]
  u_ref0   far-end pin to its capture flop          1     +458.41  u_ref0.u_macro/rd_out[0] -> u_refmem.lane0_word[0]
             pin at (167.6, 21.4) um, 118 um from the multiplier centre, 143 um to its flop
  u_ref0   capture flops to SECDED registers       39      +73.39  u_refmem.lane0_word[25] -> reference0_q[1]
  u_ref0   SECDED registers to multiplier          34      +63.24  reference0_q[8] -> u_despread0.u_real.stage1_row2[21]
  u_ref1   read pins to capture flops              39     +457.52  u_ref1.u_macro/rd_out[23] -> u_refmem.lane1_word[23]
  u_ref1   far-end pin to its capture flop          1     +475.50  u_ref1.u_macro/rd_out[0] -> u_refmem.lane1_word[0]
  u_ref1   capture flops to SECDED registers       39      +77.17  u_refmem.lane1_word[4] -> u_despread1.uncorrectable
  u_ref1   SECDED registers to multiplier          34      +91.41  reference1_i[9] -> u_despread1.u_real.stage1_row2[24]

The capture flops stand across the channel, not at the read pins, yet the read hop keeps over
400 ps. The sequencer's controls to the context flops of both lanes, each through its buffer
tree:

::

  signal            lane roots    reached levels  fanout  slack (ps)
  element index        0     8   36 of 1529      1       8     +470.09
  element index        1     8   36 of 1574      1       8     +504.21
  subband boundary     0     2    1 of 1529      0       4     +658.90
  subband boundary     1     2    1 of 1574      0       4     +644.21
  flush enable         0     3   68 of 1529      3      23     +213.12
  flush enable         1     3   68 of 1574      4      23     +119.26

"Reached" counts the context flops in the same cycle. The element index and subband boundary are
registered again inside each lane before their wide fan-out, which this count does not follow.
The worst slack of each of the 16 rotator stages, in ps, stage 0 to 15: +45.78, +37.62, +48.64,
+41.77, +42.12, +44.46, +43.86, +39.63, +36.01, +37.18, +34.83, +48.51, +41.41, +34.93, +53.57,
+55.83. Each stage's worst path starts at its adder's carry flop.

Worst paths
~~~~~~~~~~~

The ten worst setup paths at SS in ``func`` lie between +7.07 and +20.29 ps. Six end in
``u_control.response_rdata``, the register read-back, starting at a window select such as
``u_estimate.u_unwrap.win_macro[0]``, and four in the unwrap stage's sums
(``u_estimate.u_unwrap.u3_sxp_sum``, ``sum_x``):

::

  1. +7.07 ps
    Startpoint: u_estimate.u_unwrap.win_macro[0]$_DFFE_PP_
    Endpoint: u_control.response_rdata[23]$_DFFE_PP_
       0.00  331.96 ^ u_estimate.u_unwrap.win_macro[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      76.07  408.03 v u_estimate.u_unwrap.win_macro[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
           ... 10 more points
       0.04 1050.67 ^ u_control.response_rdata[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The ten worst hold paths at FF lie between +2.41 and +10.13 ps, the same in ``func`` and
``shift``. Seven end at SRAM write data (six in the sum banks, one in a fit-word memory), the
rest at flops, all but the first two near the 10 ps that the ECO stage aimed at:

::

  1. +2.41 ps
    Startpoint: u_stream.u_sumbank.u_accumulate3.updated_word[48]$_DFF_P_
    Endpoint: u_stream.u_sumbank.u_sum3.u_macro
       0.00  183.67 ^ u_stream.u_sumbank.u_accumulate3.updated_word[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      44.17  227.84 ^ u_stream.u_sumbank.u_accumulate3.updated_word[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      24.45  252.30 ^ hold9013/Y (BUFx2_ASAP7_75t_R)
      18.64  270.94 v _51800_/Y (INVx1_ASAP7_75t_R)
       0.60  271.54 v u_stream.u_sumbank.u_sum3.u_macro/wd_in[48] (fakeram_256x64)
  2. +8.27 ps
    Startpoint: u_stream.u_sumbank.u_accumulate1.updated_word[23]$_DFF_P_
    Endpoint: u_stream.u_sumbank.u_sum1.u_macro

Not run or not checked in this run: setup in ``shift`` at FF and the TT corner in the risk-path
report, and the Liberty comparison's remaining offset at the clock pins (README).
