R09: the full sign-off run
==========================

Flow scripts as committed in f7c05f3, ``make gds THREADS=8`` in a second checkout, from a build
folder that held only the synthesized netlist of an earlier build with the same content key, then, from the project's checkout with ``build/`` pointing at that build,
``signoff run signoff/jiangxi_cal.toml --record -j 8``, ``make views``, ``make scan-shift``,
``make fourstate``, ``make block-figures`` and ``make netlist-latency``. The run carries the
fit-word gap that R08 asked for.

Global routing had no overflow (15.2% of the resources used). Repair on the global routes took
setup from -27.6 ps to -5.7 ps on the flow's estimate, with hold at +20.0 ps and 58,519 cells.
Detailed routing went from 12,422 markers to 1,140, 572, 6 and then 0 in the fifth iteration;
the wires came to 328 mm with 542,915 vias.

Sign-off ended with ``SIGNOFF PASS jiangxi_cal: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record check wrote 20 figures to ``runs/signoff.csv``
(``--record``), so it compared nothing in this run. Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - setup at SS, ``func``
     - +15.4 ps
     - +5.2 ps
   * - hold at FF
     - +8.0 ps
     - +2.8 ps
   * - port registers from the mean arrival
     - met
     - 29.2 ps (at most 30)
   * - clock-pin slew at TT
     - met
     - 53.0 ps (at most 60)
   * - slews over the limit
     - 2 pins
     - none
   * - router markers
     - 2
     - 0
   * - static drop
     - met
     - 0.66% (4.6 mV)
   * - DRC markers outside the stock classes
     - 0
     - 0 (72 of 360 windows)
   * - power at the workload
     - 65.3 mW
     - 65.1 mW
   * - placed cells, utilization
     - 58,563
     - 58,519, 58.5%

Setup and hold moved by a few picoseconds between R08 and R09 with only the fit-word gap and the
hold margin back to 20 ps in between, which shows how little room the two have.

The project's own checks on the same database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 8 chains of 1,174 or 1,175 flops traced from the routed netlist and matched to the
       stitch report, one lockup latch (chain 7), 129 bits shifted through each chain, SCAN SHIFT
       PASS
   * - ``make fourstate``
     - 600 ``clk_cal`` and 98 ``clk_cfg`` cycles after both resets, no unknown sample on
       ``est_valid``, ``cfg_ack`` or ``cfg_error``, FOURSTATE PASS
   * - ``make block-figures``
     - 58,519 placed cells, 617 SLVT (1.05%), 58.5% utilization, die 291.60 x 116.64 um (2.5:1),
       BLOCK FIGURES PASS
   * - ``make netlist-latency``
     - 30 cycles on all 32 subbands of the workload on the routed netlist, NETLIST LATENCY PASS
   * - ``make views``
     - abstract LEF, Liberty and SPEF at SS and FF, both netlists and both mode SDCs, each read
       back and checked

The scan shift and latency simulations have no cell delays. The SRAM views are typical only,
so timing, power and drop figures that touch them are estimates.

Afterwards ``make signoff THREADS=8`` ran once as one command on the same build. ``make gds`` and
``make views`` found every stage current by its content key, ``signoff run`` ended ``SIGNOFF PASS
jiangxi_cal: 29 passed`` (with the record check comparing against ``runs/signoff.csv``), and the
last lines were ``signoff: failed steps: none`` and ``signoff: 7 passed, 0 failed``.
