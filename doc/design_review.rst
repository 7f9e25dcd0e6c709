Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete
cases through it: normal operation, limits, errors and mode changes, and the budgets. The
figures in the failing cases are hand estimates from the plan, the macro views and the slow
Liberty. A second reading of the plan found R2-1 to R2-4. Every fix in this table is in the
specification (:doc:`spec`, :doc:`interface`).

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``SB_FIRST`` = 464 with ``SB_WIDTH`` = 480 puts the end of subband 7 at 4303, beyond the
       symbol. Subband 7 never flushes, the contexts leak into the next chain, and the burst never
       ends.
     - breaks function
     - An arm checks ``SB_FIRST + 8 x SB_WIDTH <= 4096`` with the other ranges and is refused
       with ``cfg_error`` and a status bit.
     - bench ``registers`` (464/480 refused), ``bursts`` (0/512 accepted)
   * - DR-2
     - At P = 2 chain 1's symbol 0 is lost. Without an order rule its symbol 1 adds onto old
       sums and wrong codes leave unflagged; a lost final symbol of chain 3 hangs the burst.
     - breaks function
     - Fixed symbol-major chain order, a burst starts only at chain 0, symbol 0, index 0, and
       every beat out of order is a stream fault that aborts the burst.
     - bench ``faults``
   * - DR-3
     - A write executes and its acknowledge is high for a cycle when ``rst_cal_n`` asserts. The
       request is still high after the reset, so the write runs again.
     - breaks function
     - The ``clk_cfg`` half drops its internal request when the acknowledge arrives and holds
       ``cfg_ack`` itself (see also R2-4).
     - bench ``reset_cal``
   * - DR-4
     - A reset or abort in mid-subband leaves a gated context holding three pilots, since its
       gate never opens during the reset. The next burst adds onto it.
     - breaks function
     - Each context has a valid flag in an ungated flop, cleared by every reset, abort and arm.
     - bench ``contexts``, gate-level runs from random starts
   * - DR-5
     - Weight shift 0 makes the weight 25 bits, the five sums need 187 bits and do not fit the
       192-bit fit word with the phase and codes.
     - breaks function
     - The weight saturates to 16 bits, giving sums of 19, 22, 24, 39 and 41 bits.
     - bench ``stress`` (weight shift 0, full scale)
   * - DR-6
     - The kit's macro models OR a write into the old word, so a second burst's sums and a
       reloaded reference come out wrong in RTL runs but not in gate-level ones.
     - breaks function
     - The project's own model of each macro, in which a write replaces the word, serves RTL and
       gate-level runs alike.
     - bench ``bursts`` (two bursts, table reloaded)
   * - DR-7
     - Two rotator iterations in one stage take about 876 ps in LVT at the slow corner against
       788.8 ps.
     - blocks setup
     - One iteration a stage, 16 stages, latency 30 of 33.
     - placed timing, worst rotator stage reported in the run records
   * - DR-8
     - Sum banks on both edges and three fit macros on one edge leave channels of about 5 um,
       with no room for hold buffers at the pins.
     - degrades margin
     - Fit macros stacked against the north-east corner, two sum banks per edge with channels
       of 20 um or more.
     - first global route, overflow map
   * - DR-9
     - Two flop counts in the plan differ by 750 um2 of cell area, 2.5% of the core.
     - minor
     - One count, replaced by the first synthesis.
     - first synthesis report
   * - DR-10
     - One shared sum adder 45 um from the banks needs about 810 ps.
     - degrades margin
     - A read register and saturating adder beside each bank.
     - placed timing
   * - DR-11
     - At P = 1, a drain that skipped the bank read on symbol 0 would shorten the latency, and
       a subband 0 that added to the fit word would leak old memory contents into the sums.
     - breaks latency
     - Two cycles an element on every symbol; symbol 0 and subband 0 write and ignore what
       they read.
     - bench ``bursts`` (latency at P = 1 and 2), gate-level runs from random memory
   * - R2-1
     - With ``SB_FIRST`` = 0, W = 192 and 0.4 turn a subband, element 0's pilots average 15.5
       subcarriers below the subband's center and element 31's 15.5 above. The plan's fit puts
       both at the center, so their intercepts differ by 0.065 turn, about four phase codes.
       A model written from the plan has the same error.
     - breaks function
     - ``SB_WIDTH`` is a multiple of 32, and the fit subtracts ``b (2 o - 31) / W`` from the
       intercept, with ``o = (e - SB_FIRST) mod 32``, in the model too.
     - model unit test of the worked example; bench ``workload`` and ``stress`` against the
       model
   * - R2-2
     - The FFT goes on streaming after the burst's last beat. Chain 0's next symbol would be an
       extra symbol, a stream fault, and chain 3's codes would be lost.
     - breaks function
     - Order checking ends at the burst's last beat; later beats are ignored without a fault
       until the next arm.
     - bench ``faults``
   * - R2-3
     - An arm written while chain 3's fit still runs would change its delay scale, and one
       written during the stream would clear the contexts of the current subband.
     - breaks function
     - An arm is refused unless the engine is idle, and idle (not armed, nothing pending) also
       governs the memory windows.
     - bench ``registers``
   * - R2-4
     - The ``clk_cal`` half raises an arm's acknowledge just after a ``clk_cfg`` edge and a
       ``clk_cal`` reset clears it 2.4 ns later, before the port half sees it. The request is
       still high after the reset, so the arm runs again.
     - breaks function
     - The ``clk_cal`` half's acknowledge and response flops are not reset. They are set as the
       access takes effect and cleared only when the synchronized request is low.
     - bench ``reset_cal`` (cal reset in each cycle of a transfer)

Release 1.3
-----------

The plan of release 1.3, which adds ``STATUS`` bit 15 (``delay_clamped``) and ``ID`` version 2
as an ECO on the routed database of release 1.2, was reviewed once by reading it against the
requirements and the design as released in 1.2. No flow or simulation was run for the review.
Run R17 (``runs/r17_clamp_eco.rst``) made every covering check named in the last column,
and each passed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The stress case (``DELAY_SCALE`` = 0x8000) clamps 71 of its 128 delay codes, so the
       patched design ends the burst with sticky bits 0xFC00 where the committed case expects
       0x7C00. With the old clear mask bit 15 is still set after the clear, and with a mask
       widened to bit 15 the compare at the end of the burst fails. The cases are in
       ``tests/``, outside the patched copy.
     - blocks the bench, gate-level and mutant checks of 1.3
     - The patch covers a copy of ``tests/`` as well. The cases are regenerated there with the
       patched model, and every run of the patched bench names them. New cases give an
       unclamped 0 and 63 in a burst in which no code clamps.
     - the patched bench on the patched RTL and on the 1.3 netlist with the regenerated cases
       (sign-off bench and gatesim of ``jiangxi_cal_clamp_eco``)
   * - DR-13
     - The register read-data flops of bits 8, 9 and 15 change (the ``ID`` version and the new
       status bit). Their fan-in holds the window read mux that lies behind six of release 1.0's
       ten worst paths (+7.07 ps). Cones transplanted from a fresh synthesis would put
       unrepaired gates there and load ``win_macro[0]`` (+6.94 ps in 1.2), and the repair cells
       they remove have names that change from build to build, which an except list cannot
       name.
     - blocks the 5 ps setup goal and the frozen check
     - A minimal netlist edit at each changed D pin (a rewire or one gate), proved by the
       equivalence check. The slack of these endpoints on 1.2 is checked first, and the except
       list names only cells of the edit.
     - the ECO's timing of the three endpoints before and after; sign-off equiv and frozen of
       ``jiangxi_cal_clamp_eco``
   * - DR-14
     - A new flop placed near its load (the event flop by the sticky bit in the north-east, the
       code-side flag by the egress) lands about 50 um from the leaf that clocks it. The leaves
       were sized at 12 sinks within 15 um because 16 sinks within 20 um gave 66 ps of clock
       slew at TT against the 60 ps limit.
     - blocks sign-off on clock slew and moves the leaf's arrivals
     - Each new flop is placed inside its leaf, beside the register it extends. Only new gates
       go near their loads.
     - sign-off clocks (slew at the registers); the ECO's leaf span report
   * - DR-15
     - The router also moves wires of neighbouring nets, and a retry after DRT-1231 can destroy
       wires of other nets. Slack has moved by up to 7 ps in this way. With 573 endpoints within
       20 ps and the worst 1.9 ps above the goal, a locked start cell leaves no remedy.
     - degrades margin, can miss the 5 ps goal
     - Every endpoint is timed at SS and FF on a fresh extraction after the last route. A start
       path under 5 ps goes back to the faster flavour in place.
     - the ECO's last measurement against sign-off at every endpoint
       (``make endpoints-vs-signoff-clamp-eco``)
   * - DR-16
     - The scan shift check compares the traced chains with the chain file of 1.0's clock tree
       stage, where a chain of 1,176 flops fails. The four-state simulation uses the locked
       four-state bench, which expects version 1, and the netlist latency script takes its
       bench from the design file of 1.0.
     - blocks the project's own checks of 1.3
     - ``scripts/scan_shift.py`` is given the ECO's own chain report. ``scripts/fourstate.sh``
       takes the design file and the four-state bench (``--design``, ``--bench``), and
       ``scripts/netlist_latency.sh`` takes the design file (``--design``), whose bench entry
       gives the bench files and the workload run's plusargs. The patched copy of the
       four-state bench expects version 2.
     - ``make signoff`` steps ``scan-shift``, ``fourstate`` and ``netlist-latency`` on the 1.3
       database
   * - DR-17
     - A ``clk_cal`` reset just before a clamped code record leaves cannot fail as a test,
       because the reset clears the status bit whatever the record did.
     - minor
     - An ``ABORT`` in that cycle instead, and a ``rst_cfg_n`` reset alone after the bit is
       set.
     - the patched bench's clamp runs (``ABORT`` before a clamped record leaves, ``rst_cfg_n``
       reset alone)

Release 1.4
-----------

Release 1.4 keeps the engine busy in the cycle in which ``stream_fault`` is high and raises the
``ID`` version to 3, as an ECO on the routed database of release 1.3. It fixes the ``FIT`` window
hang that the port-level test ``sim/fit_window_hang_tb.sv`` (``make window-hang``) found after
release 1.3, at 1 of 24 offsets of the faulty beat against the read, and the lost ``ARM`` of the
same alignment (:doc:`releases`, Release 1.4). On the patched copy the test passed in run R19,
with no offset hanging. The rows below are the failing cases of the plan of release 1.4, with the
check that covers each. Run R19 made those checks, with the results given in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - An ``ARM`` that executes in the cycle in which ``stream_fault`` is high (T + 1 after an
       out-of-order beat judged in T) is accepted and acknowledged without error. Its ``arm``
       meets ``drop`` in T + 2, and ``drop`` wins, so the engine stays idle and ``arm_refused``
       stays clear. Releases 1.0 to 1.3 all behave so.
     - breaks function
     - The idle condition that closes the windows in that cycle also refuses the ``ARM``, with
       ``cfg_error`` and ``arm_refused``. The interface gives the outcome in each cycle around a
       fault, and the README lists the lost arm for 1.0 to 1.3.
     - bench run ``window_fault`` (an ``ARM`` swept over every cycle of the access around the
       fault) on the patched RTL, and in sign-off's gate-level runs on the 1.4 netlist: passed in
       R19. On the 1.3 RTL the same run fails on the lost ``ARM`` and the hang.
   * - DR-19
     - Version 3 changes read bit 8 from 0 to 1, but the edit of 1.3 tied the ID select's input
       of that bit's OA211 to its tie cell ``eco_clamp_rdata8_high``. With the idle gate alone,
       equivalence against the patched copy and the bench's ID check fail. The rewire leaves the
       tie cell driving nothing, and removing it fails the frozen check's placement keep while
       its except list is empty. ``response_rdata[8]`` does not lie behind the idle net, so a
       slack check of that net alone misses it.
     - blocks sign-off
     - The select goes back to that input, and the tie cell is removed and named under except
       with its reason. ``response_rdata[8]`` and the select's other endpoints are timed before
       the edit, the goals count the removed cell, and the patched four-state bench expects
       version 3.
     - sign-off equiv, frozen and goals of ``jiangxi_cal_window_eco``, bench ``registers`` on
       the patched RTL and in the gate-level runs on the 1.4 netlist, and the four-state
       simulation with the patched bench: passed in R19 (2 cells added, 1 removed)
   * - DR-20
     - A proof of the ``FIT`` reply scoped like that of the ``SUM`` and ``REF`` replies (the
       modules with every input free) fails on the fixed copy as on 1.3. With ``win_fit_req``
       and ``clear`` high in one cycle, ``win_read_issued`` and ``sram_enable`` stay 0 and no
       ``win_fit_done`` comes. With ``cal_regs`` added but the engine state free, a free
       ``stream_fault`` in the cycle after the window opens drops the read in the same way, and
       no ``win_fit_done`` comes.
     - blocks sign-off of the release's evidence
     - The proof holds the control together with the unwrap in proved assume-guarantee steps
       (stream control, control, chain spacing, estimate). The estimate step also needed the
       chain spacing, because ``cal_estimate`` alone can start a chain while the fit before is
       still busy. The control step fails on the 1.3 copy.
     - ``make mutant-proofs``: 51 of 51 tasks as expected in R19, with the control step's
       counterexample on the 1.3 copy (``request_quiet`` fails at step 4)
   * - DR-21
     - Both resets at their minimum lengths, falling together just after a master has raised
       ``cfg_req`` for an ``ARM``: the ``clk_cal`` half leaves its 8-cycle reset about 8.1 ns
       after the fall, while the port half clears its request level only at the third
       ``clk_cfg`` edge (10 to 15 ns). The ``clk_cal`` half finds the level high and executes the
       held words, and ``STATUS`` reads 0x0000_0002 after both resets. A write of ``PILOTS`` or
       ``FLIP_DATA`` in flight keeps its value in the same way, also when ``rst_cal_n`` falls up
       to 8 cycles after ``rst_cfg_n`` or one ``clk_cfg`` cycle before it. At power-up the unreset
       level and held words execute as whatever access they decode to.
     - breaks function in the required reset tests
     - ``rst_cfg_n`` enters a further ``cal_sync`` on ``clk_cal``, and the ``clk_cal`` half
       starts no access while it is low. The hold-off rises two ``clk_cal`` cycles after the
       fall, before the ``clk_cal`` half can leave its reset, and falls two cycles after
       ``rst_cfg_n`` rises, after the port half has cleared its request. Release 1.5, a
       functional ECO on the 1.4 database.
     - bench run ``reset_both``: both resets swept over every ``clk_cal`` cycle of an ``ARM``, a
       setting write and a ``FLIP_DATA`` write, falling together and overlapping. It fails on
       the 1.4 RTL and passes on the 1.5 copy and in the gate-level runs on the 1.5 netlist
   * - DR-22
     - The four-state simulation compiled the bench with the RTL. An unknown ``if`` condition
       takes the ``else`` branch in Icarus, so an unknown register write enable left every
       register at its reset value, and the run passed on release 1.4 although the hardware
       goes unknown after both resets at their minimum lengths (DR-21).
     - weakens a required check
     - The four-state bench runs on the routed netlist of the release with the kit's cell
       models and the project's SRAM models, where the unknown condition reaches the flops.
     - ``make fourstate`` on the routed netlists: fails on 1.4 and passes on 1.5
