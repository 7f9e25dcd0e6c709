R07: the first routed block and its first full sign-off run
===========================================================

Flow scripts as committed in eea0d59, ``make gds THREADS=8`` from an empty build folder, then
``signoff run signoff/jiangxi_cal.toml -j 4`` on the result. This is the first run past pin
access (R06), and it was taken to GDS and through every check with its routing markers still in,
so that every remaining failure shows at once.

Global routing had no overflow on any layer (M2 at 36.7% of its resources, M7 at 0.2%). Repair
on the global routes brought setup from -36.4 ps to +5.0 ps and hold to +10.0 ps, at 53,323
cells. Detailed routing fell from 11,368 markers to 184 in four iterations and stayed there for
the other 60; the wires came to 323 mm with 516,037 vias.

::

   violation type: Metal Spacing
   	srcs: net:net5311 inst:u_stream.u_refmem.u_ref0.u_macro
   	bbox = (6.6010, 21.4080) - (6.6720, 21.4320) on Layer M4

All 184 were M4 spacing between a pin's via and the obstruction of a reference macro, one for
each of the 92 signal pins of both. The router had grown each via's M4 enclosure to the layer's
minimum area, which left 71 nm to the edge of the pin window of R06 where 72 nm is required.

Sign-off, item by item (the checks that passed are left out):

.. list-table::
   :header-rows: 1

   * - Check
     - What it found
     - Cause
     - Fix in the next run
   * - routing
     - the 184 M4 markers
     - pin window too narrow for the area patch
     - windows 192 nm either side of a pin
   * - crossings
     - 87 crossings unlisted; the synchronizer entry failed on chain 7
     - flat synthesis names the bridge registers after the nets in ``u_control``; chain 7 ran
       from ``u_acknowledge_sync.stage1`` into the lockup latch
     - entries under the netlist's names; the stitch finds a synchronizer's second stage through
       the inverter behind QN and chains it straight after the first
   * - slack
     - setup -7.5 ps at SS (one read-back endpoint, ``response_rdata[23]``), hold -5.5 ps at FF
       (three endpoints at a fit-word ``wd_in``)
     - extracted wires slower than the global-route estimate
     - repair margins of 15 ps (setup) and 20 ps (hold) on the global routes
   * - electrical
     - 13 buffer inputs over the 320 ps slew at SS, worst 420 ps, on the register window's write
       data to the references
     - same
     - repair with a 30% slew margin on the global routes
   * - clocks
     - 15 register clock pins over 60 ps of slew at TT, worst 66 ps
     - leaf clusters of 16 sinks over 20 um, with the SRAM clocks added to them
     - clusters of 12 sinks over 15 um
   * - ir
     - 3.45% on VDD (24 mV) at y = 23.49 um, along 150 um of one rail
     - the first rail beside each reference had no via to the straps, because the grid's macro
       halo (2 um) was as wide as the rows' keep-out
     - 1 um halo for the turned references (91 vias on that rail afterwards)

Port registers passed the clock check (within 30 ps of the mean at every corner), as did lock,
design, bench, coverage, gatesim, size, equivalence, structure, placement, macros, grid, LVS
(metal traced to the cells' pins, since ASAP7 has no LVS deck), parasitics, corners, power,
constrained, exceptions and sdc. Antenna has nothing to judge on ASAP7.

The flow's own final report, on OpenRCX parasitics with both corners in one session, read hold
-24.3 ps at FF where sign-off, one corner at a time, read -5.5 ps. The flow's own figures at
finish are therefore not used as sign-off figures.

The clock pins were found standing 96 nm outside the die's north edge when the abstract LEF
was written (``place_pin`` takes the pin's centre). They now stand inside it.
