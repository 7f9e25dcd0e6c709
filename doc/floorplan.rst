Floorplan and budgets
=====================

The block is one flat rectangle, 2.5 times as wide as it is high, with the data flowing from
west to east. Its size, macro places, pins and power grid are set by the flow scripts
(``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl``), which find every object by query.
This page derives the numbers that those scripts hold.

Outline
-------

The first synthesis of the full design, with the flops swapped for scan flops and ABC's buffers
removed, came to 7,420 um2 of standard cells, and the nine macros to 10,666 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_2048x39
     - 20.33 x 166.60
     - 2
     - 6,774
   * - fakeram_256x64
     - 16.72 x 42.00
     - 4
     - 2,809
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 3
     - 1,083

At 54% the core needs about 33,500 um2. With the core four rows (1.08 um) inside the die on each
side, ``(2.5 h - 2.16)(h - 2.16)`` gives a die height near 116.6 um. The die is 291.60 x 116.64 um
(116.64 is a multiple of the 0.108 um that keeps the width on the 0.054 um site grid), and the
core 289.44 x 114.48 um. Taps included, the first floorplan is at about 55% utilization.

Macros
------

A 166.6 um reference cannot stand upright in a 114.5 um core, so both lie along the flow,
rotated a quarter turn, one against the south edge (``u_ref0``, lane 0) and one against the
north edge (``u_ref1``, lane 1). Their pins, which the macro has on one long side, face the
channel between them. Read data comes out at the east end of that side and the address goes in
at the west end, next to the ingress. The channel is 114.5 - 2 x 20.3 = 73.8 um high and holds
the ingress, the SECDED decoders, the multipliers and the contexts, lane 0 south and lane 1 north.

The sum banks stand upright east of the references, two on each edge, their pins facing west to
the drain logic. The three fit-word macros stack against the north-east corner, pins facing west
to the unwrap and fit, 0.54 um apart so that the wire to each word's lowest pin keeps its spacing to the word below. Between the references' east end (x = 167.7) and the fit column
(x = 273.8), the two banks of an edge leave three channels of 24.2 um, above the 20 um that the
design review asked for. The rotator sits in the middle, between the north and south banks.

Every macro is moved by less than one track so that its pins lie on the M4 and M5 tracks, and
rows are cut 2 um around each macro. Turned a quarter turn, a reference's M4 pins can only be reached by a via up
to M5, which the kit's abstract blocks with its M4 obstruction and the ends of its supply
stripes. The flow therefore reads a run-time copy of that abstract (``flow/reference_lef.py``),
with the obstruction opened 96 nm deep and 192 nm either side of each pin and the M4 supply
stripes starting 96 nm from the pin edge. The kit has no drawn layout for the macro, and the
sign-off configuration names the same copy. Taps stand 25 um apart in a checkerboard, with one at each
end of every row piece, so no cell is more than 30 um from a tap, beside the macros too.

Pins
----

``fft_*`` enter on the west edge, within the channel between the references. ``est_*`` leave on
the east edge below the fit words. Everything else is on the north edge, east of ``u_ref1`` and
clear of the north sum banks and the fit words, with ``clk_cal`` and ``clk_cfg`` near the middle
of that span. Signal pins are on M4 (west and east) and M5 (north).

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um) run every 5.4 um,
and M7 straps (0.544 um, every 10.8 um) are the block's supply pins, on which the chip's M8 and
M9 grid lands. Nothing is drawn on M8 or M9, and signals route on M1 to M7. The upright macros'
M4 supply stripes are crossed by the M5 straps; those of the rotated references run north-south
after the rotation, so the M6 straps cross them instead. The M6-to-M7 vias use a 78 nm cut pitch,
because the default 34 nm breaks the V6 spacing rule of the DRC deck.

The grid's halo around the turned references is 1 um, inside the rows' 2 um keep-out, so the
core's M5 straps reach the first rail beside each reference. With 2 um that rail had no via and
drew its current along 150 um of M1 and M2 (3.4% drop, run R07).

Clock tree and scan chains
--------------------------

Each clock pin feeds a ``BUFx16f`` placed right under it (``clk_cal_entry``, ``clk_cfg_entry``),
which drives the trunk to the tree. Without it the port's own driver had to charge some 150 um
of wire to the tree's first buffers, which took 168 ps at SS with a 170 ps slew (run R10). The
tree uses LVT buffers up to ``BUFx12f`` with leaves of at most 12 sinks over 15 um, and the
SRAM clock pins hang on the nearest register leaf, so that the memories are clocked with the
flops around them.

The chains are stitched along a Hilbert curve after placement, eight of 1,174 or 1,175 flops,
with the ``clk_cfg`` flops and one lockup latch at the head of the last chain. Once the tree
stands, each chain is reordered so that flops on one leaf net follow each other. A link inside a
leaf sees no skew, so it seldom needs hold delay. Before the reorder only 4,429 of the 9,397
links shared a leaf, and hold repair put 9,674 buffers into the block (run R10). The reorder
also starts and ends each chain on the leaves nearest the mean arrival of the ``fft_*`` and
``est_*`` registers, because the scan ports make a chain's first and last flops port registers.
Hold repair uses the kit's delay cells, with no margin at the tree stage, 8 ps on the global
routes and none after routing, where the ECO stage repairs on extracted parasitics.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - ``clk_cal`` period
     - 813.8 ps
     - ten times 122.88 MHz
   * - setup budget
     - 788.8 ps
     - period less 25 ps of uncertainty; 5% derate on cells and nets on top
   * - west input
     - 463.8 ps
     - 788.8 ps less the 325 ps input delay, into the port flops
   * - east output
     - 378.8 ps
     - 788.8 ps less the 410 ps output delay, from the port flops
   * - register port
     - 2,650 ps each way
     - 5,000 ps less 100 ps of uncertainty and 2,250 ps of delay
   * - crossings
     - 800 ps
     - maximum delay between the clocks, without clock latency
   * - SRAM read
     - about 240 ps
     - clock to read data with the 10% derate of a typical-only view, into capture flops

Throughput and latency
----------------------

Two subcarriers a cycle at 1,228.8 MHz is 2,457.6 million subcarriers a second. Four chains of
491.52 Msps need 1,966.08, which is 80%. One subband lasts at least 96 beats (192 subcarriers),
and a drain takes 64 cycles at 32 contexts, so a drain always ends before the next one starts.
The latency from a subband's last beat to its first estimate is 30 cycles (24.4 ns), within the 33
that the requirements allow. One chain's fit takes at most about 1,430 cycles, within the 2,048
cycles of the next chain's symbol, so the last codes leave well within 4,096 cycles of a burst's
last beat.
