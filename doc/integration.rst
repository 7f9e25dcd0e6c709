Integration notes
=================

``jiangxi_cal`` is one flat hard block on ASAP7: the per-subband element calibration engine,
clocked by ``clk_cal`` at 1.2288 GHz with a register port on ``clk_cfg`` at 200 MHz. It takes the
FFT's stream on its west edge and sends estimate and code records from its east edge, 30 cycles
after each subband's last beat. This page gives the team that places it everything that the
hand-off views do not say by themselves. Its ports and registers are specified in
:doc:`interface`.

Release 1.5 is the database of release 1.4 with the functional ECO of ``eco/bridge_eco.tcl``,
which adds a synchronizer of ``rst_cfg_n`` on ``clk_cal`` and keeps the bridge's ``clk_cal``
half from starting an access while it is low. The ports, pins, budgets and the ``ID`` are those
of release 1.4. The figures come from run R20. They are written by ``make integration-figures``
into ``integration_figures.inc``, which this page includes, so the tables below are generated and
must not be edited by hand. Releases 1.0 to 1.3 have two defects at the register port that
software must avoid (Known defects of releases 1.0 to 1.3), and releases 1.0 to 1.4 one in the
reset sequence that the chip must avoid (Known defect of releases 1.0 to 1.4).

Hand-off views
--------------

``make views`` writes every view from a routed database, one OpenROAD session a view, corner or
mode, into ``build/flow/views/``. For release 1.5 they come from the bridge ECO's database
(``VIEW_DB=build/flow/12_bridge_eco.odb``), and the GDS is the stream of ``make
bridge-eco-gds``. The views of releases 1.3 and 1.4 came from ``10_clamp_eco.odb`` and
``11_window_eco.odb`` in the same way.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/flow/jiangxi_cal_bridge_eco.gds``
     - the layout, streamed by KLayout from the ECO's DEF with the kit's cell layouts. The nine
       SRAMs are empty cells (``fakeram7_2048x39``, ``fakeram_256x64``, ``fakeram7_128x64``)
       because the kit has no layout for them.
   * - ``jiangxi_cal.lef``
     - abstract: outline, signal pins, supply pins on the M7 straps, obstructions on M1 to M7
   * - ``jiangxi_cal.v``
     - routed netlist without taps, fill and decaps
   * - ``jiangxi_cal_phys.v``
     - routed netlist with every cell and its supply pins
   * - ``jiangxi_cal_ss.spef``, ``jiangxi_cal_ff.spef``
     - parasitics extracted from the routed block. The kit has one set of extraction rules, so
       both files hold the same extraction.
   * - ``jiangxi_cal_ss.lib``, ``jiangxi_cal_ff.lib``
     - timing models for the late (max) analysis, see Timing models below
   * - ``jiangxi_cal_ss_min.lib``, ``jiangxi_cal_ff_min.lib``
     - timing models for the early (min) analysis
   * - ``jiangxi_cal_func_ss.sdc`` and the same for ``func_ff``, ``shift_ss``, ``shift_ff``
     - the constraints of each mode as sign-off read them at that corner, with every port budget
       counted from the register that sign-off took for the mean clock arrival

``make check-views`` reads every view back with its own reader and holds it to the final DEF
(``scripts/check_views.py``). On the clamp ECO database of R17 and of R18 every view passed,
and on the window ECO database of R19 and the bridge ECO database of R20 every view passed too.

Outline and pins
----------------

.. include:: integration_figures.inc
   :start-after: .. obstructions-start
   :end-before: .. obstructions-end

The obstructions cover the outline on M1 to M7 except a 1.057 um strip along the south edge, in
which the block has no metal. Nothing of the block is above M7, so the chip's M8 and M9 may cross
it anywhere. The data flows from west to east. ``fft_*`` enter on the west edge between the two
reference memories, ``est_*`` leave on the east edge below the fit-word memories, and everything
else is on the north edge. Each pin is one shape on a single track at the edge of the die.

.. include:: integration_figures.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

The LEF view is the reference for the position of every bit.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the full core height.
The chip's M8 and M9 grid lands on them with vias from M8 down to M7. Nothing else of the block
connects to supply.

.. include:: integration_figures.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

The static drop limit is 3% per rail for block and chip together. Sign-off fed each rail from its
M7 straps as ideal sources, at the workload's power with the SRAMs counted at 3.0, 1.5 and 1.0 mW
each, so the figures below are the block's own share. The rest is the budget of the chip's grid
from the bumps down to the M7 straps.

.. include:: integration_figures.inc
   :start-after: .. drop-start
   :end-before: .. drop-end

Clocks
------

``clk_cal`` and ``clk_cfg`` are asynchronous to each other. Each enters on the north edge, where a
BUFx16f right under the pin drives the trunk to its own tree of BUFx12f buffers. The table gives, for each sign-off corner, the mean
arrival over all registers and the spread of the registers as sign-off timed them (each midway
between its early and late arrival), counted from the clock's edge at a BUFx2 driver in front of
the pin, which sign-off assumes for every input.
The port budgets below count from the mean, and the fifth column gives the port register that
lies farthest from it. The last column is the range of the Liberty views' clock tree arcs,
counted from the pin for the BUFx2's edge there (nominal delays; there is no TT view).

.. include:: integration_figures.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

The chip's tree must deliver the edge at ``clk_cal`` that much ahead of the clock at the FFT's
output flops and at the array controller's input flops, to within the port budgets. Each clock
pin's ``max_transition`` is set so that the first buffers behind it still see at most 320 ps. In
R09 the ``clk_cal`` pin presented 27 to 28 fF, nearly all of it a wire of about 150 um to the
tree's first buffers, and a BUFx2 at the pin gave about 200 ps at SS, close to the 203 ps limit.
From run R10 on, a BUFx16f stands right under each clock pin and drives that wire, so the pin
presents one buffer input. The limits table below gives the figures of the run in hand.

Port budgets, drivers and loads
-------------------------------

Sign-off timed the ports against these budgets, counted from the mean clock arrival at the block's
registers, with the SDC's 5% derates early and late on cells and nets. Every port is sampled or
driven by a flop at the edge, behind buffers only.

.. include:: integration_figures.inc
   :start-after: .. budgets-start
   :end-before: .. budgets-end

The chip keeps each input's slew and each output's load within the Liberty views' limits:

.. include:: integration_figures.inc
   :start-after: .. limits-start
   :end-before: .. limits-end

Timing models
-------------

Each corner has two Liberty files. ``jiangxi_cal_ss.lib`` serves the late (max) analysis and
``jiangxi_cal_ss_min.lib`` the early (min) analysis, and the same for FF. In OpenSTA they are read
with ``read_liberty -max`` and ``read_liberty -min`` (or ``define_scene -liberty_max
-liberty_min``). Their delays from a clock to an output are nominal, so the chip applies its own
OCV derates to the block as to any cell. Their setup and hold arcs already carry the block's own
5% derates, because a derate at the chip never reaches a check arc. The SRAMs inside take 10%.
All arcs count from the edge that a BUFx2 gives at each input, clock pins included: 23.6 ps
rising and 19.9 ps falling at ``clk_cal`` at SS, 11.8 and 10.6 ps at FF. The clock arcs are single
values, so they hold for that slew only. A chip whose edge at the pin is slower or faster moves
the entry buffer by about 0.3 ps per picosecond of slew (at SS). Each input pin carries the
capacitance range of its net, since the timer loads a driver with the low end in the early
analysis.

``make liberty-compare`` sets the views beside sign-off's slack at every port
(:doc:`liberty_comparison`). Its session that stands for sign-off reproduced all of sign-off's
port rows to within 0.001 ps, and a
chip made of the block alone, read through the views with the same budgets, drivers, loads and
derates, gave each port's slack again. On the clamp ECO database of R17 and of R18 the two agree
within 0.7 ps at every port and corner, and on the window ECO database of R19 and the bridge
ECO database of R20 within 0.7 ps as well, with or without the clock drivers' delay on both
sides. Each corner's view is
written in a session of its own, so the FF view keeps FF's clock to output (356.1 ps late at
``est_*``, against 612.5 ps at SS). The views that release 1.0 shipped (commit 43334a7) counted
the clock arcs from an ideal edge and gave each input one capacitance, and differed from sign-off
by up to 8.1 ps at SS, nearly the same for every port of one clock and corner; commit ee3e930
corrected both.

The models of ``write_timing_model`` need these corrections, all made in ``flow/views.tcl``. The
first was already in the R09 views, and the comparison found the others.

.. list-table::
   :header-rows: 1

   * - Fault
     - Size at the ports, R09
     - Fix
   * - The SDC's driving cell went into every arc, and a chip adds its own driver again.
     - 115 ps of BUFx2 delay at ``clk_cal`` at SS
     - models written from the SDC without ``set_driving_cell``, with the drivers' slews at the
       data inputs instead
   * - The SDC's output loads counted twice, in the arrival and again along the load axis.
     - ``est_*`` 28 ps late
     - models written without ``set_load``
   * - The models leave out the SDC's derates, which a chip cannot put back into a check arc.
     - ``fft_*`` setup 11 to 23 ps optimistic
     - setup and hold arcs taken from the session's own derated paths
   * - One clock-to-output table from the max delay calculation served early and late.
     - ``est_*`` early up to 23 ps late, hiding hold at the array controller
     - a second file per corner from the min delay calculation
   * - The clock arcs counted from an ideal edge, and each input had one capacitance.
     - up to 8.1 ps at SS (R12): the driver's slew at the clock pin slows the entry buffer by
       7 ps late and 5 ps early, and the early analysis loads the driver with 1.8 fF, not 2.4
     - the driver's slew at the clock pins too, and a capacitance range on each input

Resets
------

``rst_cal_n`` and ``rst_cfg_n`` are active low and asynchronous. Each enters a two-flop
synchronizer of its own clock, and ``rst_cfg_n`` a second one on ``clk_cal`` as well. The logic
behind them resets synchronously, so each clock must run while its reset is low. The SDC bounds
the wire from each reset pin to the first stage of its synchronizers to 800 ps and checks no hold
there. The Liberty views carry that bound as a setup arc
to the reset's own clock (-180 ps at SS), which any reset driver of the chip meets with a wide
margin. What the chip must keep is the minimum low time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_cal_n``
     - 8 cycles of ``clk_cal``
     - every burst, status bit, setting and record in flight
   * - ``rst_cfg_n``
     - 4 cycles of ``clk_cfg``
     - the port half of the register bridge

The two may assert and release in any order, alone or together. A register request made during
``rst_cal_n`` waits and is served once after it, and a request in flight at ``rst_cfg_n`` takes
effect once or not at all (:doc:`interface`, Resets). Neither reset clears the SRAMs.

Scan
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, stitched on the placed
database. ``scan_en`` high shifts them on both clock pins at up to 100 MHz, and every clock gate
passes the clock while it is high. Chain 7 starts with the ``clk_cfg`` registers and passes a
lockup latch into the ``clk_cal`` ones, so its ``scan_in`` counts from ``clk_cfg``. In functional
operation ``scan_en`` must be held at 0, and ``scan_out`` has no defined value. The ``shift``
SDC views hold ``scan_en`` at 1 with both clocks at 10 ns.

.. include:: integration_figures.inc
   :start-after: .. scan-start
   :end-before: .. scan-end

Latency
-------

The first estimate record of a subband leaves exactly 30 cycles of ``clk_cal`` after the beat that
carries the subband's last subcarrier, for every setting (:doc:`interface`, Latency). The FFT and
the array controller hard-code this value. ``make netlist-latency`` (``scripts/netlist_latency.sh``)
measures it on the routed netlist: it runs the testbench's workload on the routed netlist
(``12_bridge_eco.v`` in release 1.5, each earlier release's netlist with its own patched bench and
cases) in
Verilator, with cell models made from the kit's Liberty and the project's SRAM models, and takes
the smallest and largest latency over all subbands from the bench's own monitor. The run has no cell
delays, so it shows the cycle count of the netlist and not its timing.

.. include:: integration_figures.inc
   :start-after: .. latency-start
   :end-before: .. latency-end

Memories
--------

.. include:: integration_figures.inc
   :start-after: .. macros-start
   :end-before: .. macros-end

The two reference memories lie turned a quarter turn, with their pins facing the channel between
them. Turned so, their M4 pins can only be reached by a via up to M5, which the kit's abstract
blocks. The flow therefore reads a run-time copy of the ``fakeram7_2048x39`` abstract
(``flow/reference_lef.py``) in which the M4 obstruction is opened 96 nm deep and 192 nm either
side of each pin and the M4 supply stripes start 96 nm from the pin edge. The memory's provider
must confirm that its layout allows vias in those windows. The other seven memories use the
kit's abstracts unchanged.

The memories ship a typical view only. Sign-off timed them with a 10% derate early and late, and
counted their power from fixed figures. Every timing, power and drop figure that touches them is
therefore an estimate. The GDS holds them as empty cells under their macro names, so the chip's
stream must merge their layouts in, and DRC and LVS of the block took them as their LEF pins.

Known defects of releases 1.0 to 1.3
------------------------------------

Both defects come from one alignment. A stream fault raises its flag one cycle before the clear
that it causes reaches the engine, and in that cycle releases 1.0 to 1.3 can see the engine idle
(:doc:`interface`, Accesses around a stream fault). An access that executes there sees an idle
engine, and the clear of the next cycle then cuts it. Release 1.4 refuses such an access with
``cfg_error``, as on any busy engine.

.. list-table::
   :header-rows: 1

   * - Defect
     - Case that triggers it
     - What software sees
   * - ``FIT`` window hang
     - A ``FIT`` read executes in the cycle after an out-of-order beat is judged, while
       nothing else is in flight (no in-band beat in the three cycles before the faulty one, no
       drain and no record pending).
     - No ``cfg_ack``. The register port stays blocked, ``ABORT`` included, until ``rst_cal_n``.
   * - lost ``ARM``
     - An ``ARM`` executes in that same cycle.
     - The write completes without error, but the engine stays idle, ``STATUS.arm_refused``
       stays clear and no burst starts.

Both need an access that is issued while a burst is streaming and lands on the cycle after a
fault. A driver that waits for the engine to be idle never issues one. The engine cannot leave
idle without an ``ARM``, and a fault needs a streaming burst, so once a ``STATUS`` read has
returned bit 0 set, no later access can meet a fault until the next ``ARM``. On releases 1.0 to
1.3, software avoids both defects as follows:

* Read the ``FIT`` window or write ``ARM`` only after a ``STATUS`` read has returned bit 0 set,
  with no ``ARM`` written since. Do not retry a refused ``FIT`` read or ``ARM`` in a loop while a
  burst may be running. The ``SUM`` and ``REF`` windows are not affected.
* Where that cannot be kept, make the access only while no beats arrive on ``fft_*``, since a
  fault needs a beat.
* After an ``ARM`` that returned no error, read ``STATUS``. Bit 1 or 2 shows a burst armed or
  streaming. If both are clear and ``BURSTS`` has not counted up, the burst is not running:
  either the arm was lost or the new burst faulted at once, and bit 8 is set in both cases.
  Clear bit 8 and arm again.

A hang leaves the register port unusable until ``rst_cal_n``, which also clears every setting
and status bit. The SRAMs keep their contents through that reset.

Known defect of releases 1.0 to 1.4
-----------------------------------

The port half of the register bridge clears its request level only at the third ``clk_cfg``
edge after ``rst_cfg_n`` falls, and its held words carry no reset. In releases 1.0 to 1.4 the
``clk_cal`` half has no view of ``rst_cfg_n``. When both resets are applied at their minimum
lengths, the ``clk_cal`` half leaves its reset about 8 ns after ``rst_cal_n`` falls, can still
find the request level high, and executes the held words. The port half, in reset by then, never
acknowledges that access. A request in flight when the resets fall thus takes effect after
``rst_cal_n``: an ``ARM`` leaves the engine armed with reset settings, and a setting or flip
write keeps its value. At power-up the same path executes whatever the unreset flops hold, for
example an ``ARM`` before the reference table is loaded. Release 1.5 holds the ``clk_cal`` half
off while ``rst_cfg_n`` is low.

On releases 1.0 to 1.4 the chip avoids the defect by keeping ``rst_cal_n`` low until ``rst_cfg_n``
has been low for at least 4 ``clk_cfg`` cycles, for example by releasing ``rst_cal_n`` no earlier
than ``rst_cfg_n``. The port half's request is then low before the ``clk_cal`` half leaves its
reset.

Not checked, and estimates
--------------------------

* The kit's technology LEF has no antenna rules, so the block had no antenna check or repair, and
  its LEF carries no antenna data for the chip's check at the pins.
* SRAM timing and power rest on typical-only views and fixed power figures (see Memories).
* The scan shift simulation has no delays, so shift timing rests on the ``shift`` mode STA alone.
* There is no TT timing model. The SS and FF SPEF come from one set of extraction rules.
* The views were compared with sign-off for a BUFx2 at every input only, the driver that the
  block was signed off with. Their clock arcs hold for that driver's slew at the clock pins.
* An input's ``max_transition`` takes the slew at its first cells to grow with the pin's slew in
  a straight line, as the timer computes it for a ramp at the pin, fitted at an ideal edge and
  at 320 ps. The flat timing computes a driven wire differently, so the views' limit can be
  stricter than the flat timing's. In R09, before the entry buffers, sign-off read 227 ps at
  the ``clk_cal`` pin at SS, above that pin's limit, and 265 ps at its first buffer, within the
  kit's 320 ps.

Rebuilding the views
--------------------

From a clean checkout, with the tools of the README and ``build`` pointing at a cache folder:

.. code-block:: sh

   make gds THREADS=8                 # the flow to the final database and the stream
   make views THREADS=8               # every view of the table above
   make check-views                   # reads each view back
   signoff run signoff/jiangxi_cal.toml --out build/signoff/full
   make netlist-latency               # the latency that the figures read
   make liberty-compare               # doc/liberty_comparison.rst
   make integration-figures           # doc/integration_figures.inc

``VIEW_DB`` chooses another database (its DEF must lie beside it) and ``VIEW_DIR`` another
folder. ``FIGURES_RUN`` names the run in the generated files.
