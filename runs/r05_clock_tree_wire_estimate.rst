R05: clock tree, three runs on the wire estimate and the sink clusters
======================================================================

Flow scripts as committed in 69b32bd (run 3 is that state), ``make cts THREADS=8`` on a placement
of the same RTL as R02, with ``scan_in[7]`` timed against ``clk_cfg``. That placement read -4.6 ps
(one endpoint, ``u_unwrap.u2_sp_sum[11]``), 47,538 cells and 55.7% of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - 1
     - 2
     - 3
   * - clock wire RC in repair
     - kit, 51 ohm/um
     - M5
     - M5
   * - sink clusters (size, diameter um)
     - 20, 40
     - 20, 40
     - 16, 20
   * - setup WNS / TNS at SS (ps)
     - -46.8 / -299
     - -18.0 / -118
     - -10.6 / -14.3
   * - hold WNS at FF after repair (ps)
     - +9.8
     - +8.7
     - +9.4
   * - hold buffers
     - 5,734
     - 4,255
     - 4,591
   * - cells
     - 54,148
     - 52,671
     - 53,125

Run 1 timed the tree with the kit's clock-wire estimate, because the platform's RC script, sourced
with the SDC, put 51 ohm/um back after the clock tree script had set M5's 19. ``read_constraints``
now sets the M5 figure after the platform's, in every stage. Run 3 clusters the sinks tighter.

Run 3's register clock arrivals at SS are 332 to 416 ps (mean 377). The worst setup endpoints are
``u_sequencer.in_band`` (-10.6 ps), ``region_left[1]`` (-3.5 ps) and ``subband[1]`` (-0.3 ps).

Two faults remain for the tree's next run:

* The ``fft_*`` port registers hang on leaves about 60 ps later than the register that the port
  budgets count from. Before repair that gave -50.8 ps of hold on 81 port registers at FF, and
  sign-off's port-register check (5% of the period or 30 ps of the mean on ASAP7) is expected to
  fail on it. They need a leaf of their own or a useful-skew buffer.
* The tree builder puts the 35 clock gates on an early branch of their own, so each gate's enable
  check loses about 190 ps (244 ps of skew between a shadow-enable flop and its gate's clock pin).

Global route on run 3's database, with the adjustments of ``flow/route.tcl``, again had no
overflow (417 mm of wire), and read -29.1 ps of setup and +5.8 ps of hold before its own repair.

The floorplan check was also shown to fail on a bad input: on a copy of the placed database with
``u_ref0`` turned upright it fails four items and exits 1.

::

   FAIL reference south        u_stream.u_refmem.u_ref0.u_macro R0 at (1.088, 1.102), address end x 1.1, read end x 1.1
   FAIL keep-outs              704 cells within 2 um of a macro
   check_floorplan: 4 failed
