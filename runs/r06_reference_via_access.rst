R06: via access at the turned reference pins
============================================

R04 stopped detailed routing with DRT-0073 on ``rd_out[0]`` of both references. The router
stops at the first pin that fails, so R04 showed only the first of them. We reproduced it in a
scratch session that holds one ``fakeram7_2048x39`` on an empty die, with ports placed, and ran
``pin_access`` alone (a few seconds a run):

.. list-table::
   :header-rows: 1

   * - Macro view and orientation
     - Result
   * - kit abstract, R0 or MY
     - every macro pin has access
   * - kit abstract, R90 or MYR90
     - DRT-0073 on ``rd_out[0]``
   * - kit abstract moved ``rd_out[0]`` to y = 0.240, clear of the supply stripes
     - DRT-0073 on ``rd_out[0]``
   * - M4 obstruction and first VSS stripe both removed
     - ``rd_out[0]`` to ``rd_out[2]`` pass, DRT-0073 on ``rd_out[3]``
   * - run-time copy from ``flow/reference_lef.py``, R90 and MYR90
     - all 94 pins complete, no error

Turned a quarter turn, M4 runs along the pin edge, so the only way into a pin is a via up to M5.
The via's M4 enclosure (46 x 24 nm) runs 11 nm past the 24 nm pin along the edge. There it
overlaps the macro's M4 obstruction, which covers the whole outline, and so every pin fails. Pins
that lie beside a supply stripe fail a second time, because the enclosure's end stands 24 nm from
the stripe's end, under the 72 nm that M4 asks next to wide metal. ``rd_out[3]`` is such a pin
(it shares y = 5.376 with a VSS stripe), which is why it failed once the first two causes were
removed around ``rd_out[0]``.

The flow now reads a run-time copy of the abstract, written into ``build/flow/macros/`` by
``flow/reference_lef.py`` and named under the macro's entry in the sign-off configuration. The
copy opens the M4 obstruction in a window 96 nm deep and 120 nm either side of each pin, and
starts all 434 M4 supply stripe rectangles at x = 0.096 in place of 0.048. Nothing else changes.
The kit has no drawn layout for the macro (its cell is empty in the stream), so the copy
describes the same physical macro with room for a via at each pin.

On the full design, the first detailed routing after the change passed pin access on every
instance (505 unique instance patterns) and went on into the routing iterations.
