R01: ABC script and target at the first full synthesis
======================================================

Commit 5b58fd5 (RTL), synthesis by ``flow/synth.tcl``, timed by OpenSTA at SS on the mapped
netlist with the functional SDC, ideal clocks and no wire load.

The first full synthesis used ABC's default script with a delay target of 813.8 ps. Every
wide adder failed: the fit's limb adders and the rotator's x adders were worst.

::

   worst slack max -148.51
   tns max -66668.93
   Endpoint: u_estimate.u_fit.nb_total[65]$_SDFFE_PP0P_   -148.5   slack (VIOLATED)

Two causes were found. ABC's target leaves out clock-to-output, setup, uncertainty and derate,
about 210 ps at SS, so a netlist that meets 813.8 ps in ABC misses it in OpenSTA. And the default
script's ``dc2`` and ``fraig`` passes turn the hand-written prefix adders back into ripple chains;
on the flat design ABC then cannot meet any target and relaxes every path to the worst one, so
lowering the target alone still left -112 ps.

The fix maps with ``&dch`` and ``&nf`` at 600 ps (the period less 214 ps), followed by ABC's
buffering and sizing at the same target.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
   * - default script, -D 813.8
     - 45,211
     - 6,694
     - -148.5
     - -66,669
   * - ``&dch; &nf`` at 600 ps
     - 46,247
     - 6,896
     - +62.4
     - 0

The cost is 3% of cell area. Flops are 9,435 in both (DFFHQNx1), with 35 clock gates. Not
checked here: wire delay, placement and the clock tree, which the placement runs add.
