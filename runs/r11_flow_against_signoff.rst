R11: the flow's figures against sign-off, and the route margins
================================================================

Up to R09 the finish stage extracted parasitics but never read them back, so its final figures
carried no wire load (setup +70.0 ps and hold -23.0 ps in R09, against +5.2 and +2.8 ps at
sign-off), and repair on the global routes ran on margins found by trial (15 ps setup, 20 ps
hold, 30% slew, 20% capacitance). This record covers the new timing report, the ECO stage in the
default chain, and the measured gap that the route margins now come from. All runs used the
databases of R09 (commit f7c05f3), in scratch folders.

Flow against sign-off
---------------------

``flow/final_report.tcl`` extracts in a session of its own and then times SS and FF in ``func``
and ``shift``, each corner and mode in its own session with that corner's views only. Four
differences from sign-off were found, each from a path report, and fixed:

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect on R09
     - Fix
   * - The kit's technology LEF gives the cuts no resistance
     - every via at 0 ohm in the extraction
     - cut resistances from the platform's ``setRC.tcl``; the SPEF then matched sign-off's
       line for line
   * - SDC read before the SPEF: ``at_mean_arrival`` picks its reference register by clock
       arrival when it is read
     - port-path hold at FF 11.4 ps worse than sign-off
     - SPEF first, then the SDC
   * - both corners in one session
     - port-path hold at FF 1.5 ps better
     - one corner a session
   * - the kit's clock gates carry a condition on the ``CLK`` to ``GCLK`` arc that turns it
       off with ``scan_en`` held at 1
     - 4,361 endpoints untimed in ``shift``, shift hold at FF 6.09 ps against 2.85
     - a run-time copy of the sequential views without that condition, outside the repository

After these fixes every compared item agreed with sign-off to 0.01 ps on the R09 database:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow
     - Sign-off
     - Endpoint or pin
   * - setup WNS, SS, ``func``
     - +5.15 ps
     - +5.15 ps
     - ``u_control.response_rdata[26]$_DFFE_PP_/D``
   * - hold WNS, FF, ``func`` and ``shift``
     - +2.85 ps
     - +2.85 ps
     - ``u_estimate.u_fit.u_slope_divider.remainder[40]$_DFFE_PP_/SI``
   * - worst slew slack, SS
     - 54.64 ps
     - 54.64 ps
     - ``clkbuf_0_clk_cal/A``
   * - worst capacitance slack, SS
     - 14.96 fF
     - 14.96 fF
     - ``_45007_/Y``

``scripts/flow_vs_signoff.py`` writes the whole table (setup, hold, slew and capacitance at SS
and FF in both modes, with TNS) from the flow's report and a sign-off run folder, and ``make
flow-vs-signoff`` runs it. It failed as it should on a missing report, an edited slew line, a
cut-short results file and a slack line of unknown form. TT is timed by sign-off only, and the
fanout count was left out because the tool's fanout violation count crashed this OpenROAD build.

ECO stage
---------

``flow/eco.tcl`` now sits between route and finish. It extracts and times the routed database
exactly as the final report does. With nothing below its margins (``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN``, 0 ps) and no slew or capacitance miss, it passes the database on unchanged
and says so. On R09's routed database it did so in 3.6 minutes, and ``06_eco.odb`` was the same
file as ``06_route.odb``. Otherwise it repairs in ``func`` at both corners, with the SPEF read
before the SDC and a 5 ps aim above the margin for the 1.5 ps that a two-corner session differs
by, legalizes, destroys the wires of the changed nets and routes them again. With margins of
8 ps setup and 5 ps hold on the same database, it resized 3 cells, added 1 hold buffer and
rerouted 7 nets in 26 minutes (12.7 GB at the peak, in detailed routing), setup went from +5.15
to +18.00 ps and hold from +2.85 to +10.84 ps, with no router marker before or after. That
database was not signed off. The retry for DRT-1231 (a pin without access after the rerouted nets) has
never been reached. Two limits stand: a hold miss in ``shift`` alone is reported but not
repaired, and misses left after repair are written to ``eco_summary.txt`` without stopping the
stage.

Route margins
-------------

``scripts/parasitics_gap.py`` compared the global-route estimate of ``06_groute.odb`` with the
extracted routed database at every endpoint, one corner a session (extracted minus estimated):

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints in the window
     - Worst
     - 0.1%
     - 1%
     - Median
   * - setup, SS, ``func``, estimate below 30 ps
     - 274
     - -18.5 ps
     - -18.5 ps
     - -3.5 ps
     - +28.2 ps
   * - hold, FF, both modes, estimate below 30 ps
     - 8,300
     - -15.6 ps
     - -10.2 ps
     - -6.4 ps
     - -1.0 ps

The setup tail is six register read-back endpoints (``response_rdata``), which lost 6 to 24 ps;
without them the worst was -3.5 ps. Slews grew by up to 27% of the limit (13% on pins estimated
above 60% of it) and capacitance by at most 10%. The same study showed the route stage reading
its SDC before any wire had a load, which moved port paths by up to 16 ps
(``scan_in[4]`` to ``remainder[40]`` read 27.6 ps there and 2.85 ps extracted).

``flow/route.tcl`` and ``flow/cts.tcl`` now read the SDC again once the wires have parasitics.
The route margins are 10 ps setup (the rest after the read-back endpoints, which the ECO stage
repairs), 8 ps hold (the worst 1% of the gap; the ECO stage takes the tail, which costs far
fewer cells than a margin for the worst endpoint), and 30% slew and 20% capacitance as before.
These figures rest on one database that was already repaired with the old margins, so pins
estimated near the slew limit were too few to measure the slew gap there.
