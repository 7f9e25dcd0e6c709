R04: detailed routing stops on two reference pins
=================================================

Same run as R03. Detailed routing stopped in pin access, before routing any net:

::

   [ERROR DRT-0073] No access point for u_stream.u_refmem.u_ref0.u_macro/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_stream.u_refmem.u_ref1.u_macro/rd_out[0] (fakeram7_2048x39).

The references lie rotated a quarter turn, which no stock design does. Every other pin of both
references has access points. ``rd_out[0]`` is the pin nearest the macro's end (48 nm from it),
and in the rotated macro its only way out is a via up from the 24 x 24 nm M4 pin, since M4 runs
along the edge and the macro's M4 obstruction covers the whole outline.

Tried, each with ``pin_access`` on the floorplan database of the south reference alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - floorplan database without the power grid
     - still no access point, so the grid is not the cause
   * - macro moved by 12, 24 or 48 nm along the edge, or 24 nm across it
     - no access point
   * - R270 in place of MYR90
     - no access point
   * - via in pin allowed on M4 to M5, M3 to M4, M3 to M5, and via access on M5 or M6
     - no access point

With a scratch copy of the macro's LEF (not used by the flow), cutting back the obstruction
alone or the end of the macro's own VSS stripe alone gave ``rd_out[0]`` no access either;
cutting back both gave it access, and ``rd_out[1]`` then lost its own.

This blocks routing, GDS and everything in sign-off that needs them. The plan asked for the
rotated references' pin access to be proved at the first floorplan; it was not proved, and this
run shows that it fails for one pin of each. The next step is to find which design rule rejects
the via's enclosure there (the router's pin-access debug output on that one pin), and then either
move the macro's end clear of whatever the rule sees or give the flow a run-time copy of the
macro's LEF with that pin's obstruction cut back, named under the macro's entry in the sign-off
configuration.
