Jiangxi-CAL interface
=====================

This page specifies what is seen at the ports and in the registers of ``jiangxi_cal``.
It is written to verify from: every number and rule that a testbench needs is here or in the
arithmetic of the specification (:doc:`spec`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - west
     - ``fft_valid``
     - in
     - 1
     - clk_cal
     - beat valid; no backpressure
   * - west
     - ``fft_chain``
     - in
     - 2
     - clk_cal
     - RF chain of the beat
   * - west
     - ``fft_symbol``
     - in
     - 3
     - clk_cal
     - pilot symbol within the burst
   * - west
     - ``fft_index``
     - in
     - 12
     - clk_cal
     - subcarrier of lane 0, even; lane 1 carries ``fft_index + 1``
   * - west
     - ``fft_i0``, ``fft_q0``
     - in
     - 16 each
     - clk_cal
     - lane 0 sample, signed I and Q
   * - west
     - ``fft_i1``, ``fft_q1``
     - in
     - 16 each
     - clk_cal
     - lane 1 sample, signed I and Q
   * - east
     - ``est_valid``
     - out
     - 1
     - clk_cal
     - record valid
   * - east
     - ``est_data``
     - out
     - 64
     - clk_cal
     - estimate or code record; all zeros while ``est_valid`` is low
   * - north
     - ``cfg_req``, ``cfg_write``
     - in
     - 1 each
     - clk_cfg
     - register request and its direction (1 = write)
   * - north
     - ``cfg_addr``, ``cfg_wdata``
     - in
     - 32 each
     - clk_cfg
     - byte address and write data
   * - north
     - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - acknowledge
   * - north
     - ``cfg_rdata``, ``cfg_error``
     - out
     - 32, 1
     - clk_cfg
     - read data and error; all zeros while ``cfg_ack`` is low
   * - north
     - ``clk_cal``, ``clk_cfg``
     - in
     - 1 each
     -
     - 1228.8 MHz datapath clock, 200 MHz register clock, asynchronous to each other
   * - north
     - ``rst_cal_n``, ``rst_cfg_n``
     - in
     - 1 each
     -
     - active-low resets, asynchronous inputs, one per clock
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - both
     - scan shift enable and eight chains; ``scan_en`` is 0 in functional operation

All ports are sampled or driven by flops at the edge of the block, with no logic between the
pin and the flop other than buffers.

FFT stream
----------

A beat is a cycle of ``clk_cal`` with ``fft_valid`` high. It carries two subcarriers of one RF
chain: subcarrier ``fft_index`` (even) on lane 0 and ``fft_index + 1`` on lane 1.
The engine never stalls the stream.

A burst is P pilot symbols (P = 1 to 8) of each of the four chains, sent symbol by symbol in
this order: symbol 0 of chains 0, 1, 2 and 3, then symbol 1 of chains 0 to 3, and so on to
symbol P - 1. One chain's symbol is 2,048 beats with ``fft_index`` 0, 2, 4 ... 4094 in
ascending order. Cycles with ``fft_valid`` low may appear anywhere, between beats and between
symbols.

The stream is checked as follows.

* An engine that is not armed ignores every beat.
* An armed engine ignores beats until one arrives with chain 0, symbol 0 and index 0. That beat
  starts the burst. The first beat that an ``ARM`` executed in cycle E can take is the one on
  ``fft_*`` in E + 1.
* From then on, every beat must be exactly the next beat of the order above. A beat with another
  chain, symbol or index (a missing, repeated or extra symbol, another chain inside a symbol, an
  index out of order or odd) is a stream fault. The fault aborts the burst as an ``ABORT``
  command does and sets ``STATUS.stream_fault``. The faulty beat itself is not used. No record
  is on ``est_*`` from the fourth ``clk_cal`` cycle after the cycle in which the faulty beat is
  on ``fft_*``.
* After the burst's last beat (chain 3, symbol P - 1, index 4094) the checker stops. Later beats
  are ignored, without a fault, until the engine is armed again, while the drain, fit and
  output of the burst finish.

Beats of a chain whose subcarriers lie outside the eight subbands are checked for order but
otherwise ignored.

Output stream
-------------

``est_data`` carries one 64-bit record in each cycle in which ``est_valid`` is high. Bits 63:62
give the record type. Reserved bits are zero.

Estimate record, type ``01``, one per served element per subband, on the final symbol only:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``01``
   * - 61:60
     - chain
   * - 59:55
     - element (0 to 31 within the chain)
   * - 54:52
     - subband (0 to 7)
   * - 51:36
     - phase, 16-bit fraction of a turn (rotator output)
   * - 35:11
     - magnitude, 25-bit unsigned (rotator output, gain included)
   * - 10
     - step: the unwrapped step into this subband exceeds ``STEP_LIMIT``
   * - 9
     - saturated: this element-subband sum saturated in some symbol
   * - 8
     - reference uncorrectable: some pilot of this element-subband met an uncorrectable reference word
   * - 7:0
     - zero

Code record, type ``10``, one per served element per chain, after the chain's subband 7:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``10``
   * - 61:60
     - chain
   * - 59:55
     - element
   * - 54:49
     - true-time-delay code, 6-bit unsigned
   * - 48:43
     - phase code, 6-bit unsigned
   * - 42
     - fit invalid (determinant zero or below; both codes are zero)
   * - 41
     - step in any subband of the element
   * - 40
     - saturated in any subband
   * - 39
     - reference uncorrectable in any subband
   * - 38:23
     - slope ``b``, 16-bit two's complement (zero when the fit is invalid)
   * - 22:0
     - band-center intercept ``a``, 23-bit two's complement (zero when the fit is invalid)

Order of records:

* Estimate records of one subband leave in drain order: elements ``ELEM_BASE``,
  ``ELEM_BASE + 1`` ... ``ELEM_BASE + CONTEXTS - 1`` (mod 32). Estimate record i of a subband,
  in drain order, leaves 30 + 2i cycles after the subband's last beat.
  Subbands of a chain leave in order 0 to 7, and chains in order 0 to 3.
* Code records of one chain leave in the same element order, and chains in order 0 to 3.
* Estimate records take priority. The relative order of estimate and code records is free, and
  a testbench compares the two kinds as separate streams.

Latency
-------

The first estimate record of a subband is on ``est_*`` exactly 30 cycles of ``clk_cal`` after
the cycle in which the beat carrying that subband's last subcarrier is on ``fft_*``. That
beat has ``fft_index = SB_FIRST + (s + 1) x SB_WIDTH - 2`` for subband s of the final symbol.
The latency depends on nothing else: gaps after the beat do not move it, and it is the same for
every P, subband, chain and setting. The value is frozen at RTL freeze, because the FFT and
array-controller sequencers hard-code it.

All code records of a burst are on ``est_*`` within 4,096 cycles of the burst's last beat.

Register port
-------------

The port is a four-phase handshake on ``clk_cfg``.

1. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It
   holds all four stable until it sees ``cfg_ack`` high.
2. The block executes the access once and raises ``cfg_ack``, with ``cfg_rdata`` and
   ``cfg_error`` valid while ``cfg_ack`` is high.
3. The master drops ``cfg_req``. The block then drops ``cfg_ack``.
4. The master raises the next request only after it has seen ``cfg_ack`` low.

Addresses are byte addresses of 32-bit words. An address with bits 1:0 not zero, or one that the
map below does not list, completes with ``cfg_error`` high, read data zero and no effect.
``cfg_error`` on any access means that nothing changed. A read of a write-only register returns
zero without error. A write to a read-only register or window returns ``cfg_error``.

An access takes some tens of ``clk_cal`` cycles end to end, most of it in the two
synchronizers of each direction. Without a reset in the way, ``cfg_ack`` rises within 8
``clk_cfg`` cycles after ``cfg_req``. It never waits for the stream.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A43_vvnn
     - 31:16 0x4A43, 15:8 version (vv, see below), 7:0 ``CONTEXTS`` (nn)
   * - 0x0004
     - ``COMMAND``
     - WO
     -
     - 0 ``ARM``, 1 ``ABORT``; write 1 to act
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0001
     - 0 idle, 1 armed, 2 streaming; sticky: 8 stream fault, 9 arm refused,
       10 reference corrected, 11 reference uncorrectable, 12 step, 13 saturated, 14 fit invalid,
       15 delay clamped
   * - 0x000C
     - ``BURSTS``
     - RO
     - 0
     - 15:0 bursts completed since reset (wraps)
   * - 0x0010
     - ``PILOTS``
     - RW
     - 1
     - 3:0 P
   * - 0x0014
     - ``SB_FIRST``
     - RW
     - 0
     - 11:0 first subcarrier of subband 0
   * - 0x0018
     - ``SB_WIDTH``
     - RW
     - 512
     - 9:0 subcarriers per subband
   * - 0x001C
     - ``ELEM_BASE``
     - RW
     - 0
     - 4:0 first served element
   * - 0x0020
     - ``STEP_LIMIT``
     - RW
     - 0x2000
     - 15:0 step limit, fraction of a turn
   * - 0x0024
     - ``WEIGHT_SHIFT``
     - RW
     - 8
     - 3:0 right shift of the magnitude before it becomes the weight
   * - 0x0028
     - ``DELAY_SCALE``
     - RW
     - 0x1000
     - 15:0 scale from slope to true-time-delay code
   * - 0x0030
     - ``FLIP_DATA``
     - RW
     - 0
     - 31:0 data bits inverted on each reference write (error injection)
   * - 0x0034
     - ``FLIP_CHECK``
     - RW
     - 0
     - 6:0 check bits inverted on each reference write (error injection)
   * - 0x0038
     - ``REF_CHECK``
     - RO
     - 0
     - 6:0 stored check bits of the last reference-window read
   * - 0x1_0000 + 4k
     - ``REF[k]``
     - RW, idle only
     -
     - reference of subcarrier k (0 to 4095): 15:0 I, 31:16 Q
   * - 0x2_0000 + 8(256c + 32s + e) + 4h
     - ``SUM[c][s][e]``
     - RO, idle only
     -
     - half h (0 low, 1 high) of the sum-bank word of chain c, subband s, element e
   * - 0x3_0000 + 8(128m + 32c + e) + 4h
     - ``FIT[m][c][e]``
     - RO, idle only
     -
     - half h of fit word m (0 to 2) of chain c, element e

Unused bits of a register read as zero and ignore writes. The ``ID`` version tells software
how the registers behave. Release 1.5 keeps version 3, because its change shows only while both
resets are applied. Databases before 1.3 have no ``STATUS`` bit 15, which there reads as
zero like any unused bit.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID`` bits 15:8
     - ``ID`` with ``CONTEXTS`` = 32
     - Change seen at the ports
   * - 1.0 to 1.2
     - 1
     - 0x4A43_0120
     -
   * - 1.3
     - 2
     - 0x4A43_0220
     - ``STATUS`` bit 15 (``delay_clamped``)
   * - 1.4 and 1.5
     - 3
     - 0x4A43_0320
     - the engine is not idle in the cycle after a stream fault is detected (Accesses around a
       stream fault); from 1.5 no access starts while ``rst_cfg_n`` is low (Resets)

Status bits 0 to 2 show the engine's state: ``idle`` means not armed, no burst in progress, and no
drain, estimate, fit or output record pending. From release 1.4 the engine is also not idle in
the cycle in which a stream fault is raised (T + 1 below). ``armed`` means waiting for the first beat, and
``streaming`` means a burst has started and its last beat has not yet arrived. Writing 1 to a
sticky bit clears it. Bit 12 is set by any estimate record whose step bit is set, bit 13 by
any sum-bank add that clamps, and bit 14 by any invalid fit. When a sticky event and its clear meet in one cycle, the event wins and the
bit stays set.

Bit 15 (``delay_clamped``) is set in the cycle in which a code record leaves on ``est_*`` whose
true-time-delay code was clamped, that is, whose ``floor((-b x DELAY_SCALE + 2^19) / 2^20)`` lay
below 0 or above 63 (:doc:`spec`, Fit). It lets software tell a clamped code from a true 0 or
63, which the code record cannot show. A record with the fit-invalid bit never sets it, and a
record dropped by ``ABORT`` or by a ``clk_cal`` reset sets nothing. As for bits 8 to 14, the
event wins over a clear in the same cycle. The bit is cleared by writing 1 and by ``rst_cal_n``,
and by nothing else, so an arm, an ``ABORT`` or a ``rst_cfg_n`` reset leaves it set.

A reference write stores ``wdata XOR FLIP_DATA`` as data and ``encode(wdata) XOR FLIP_CHECK``
as check bits, so a test can place any error pattern. ``FLIP_DATA`` and ``FLIP_CHECK`` keep their
values until written again. A reference read returns the stored data bits uncorrected, and
latches the stored check bits in ``REF_CHECK``.

Sum-bank and fit words are 64 bits, read as two halves by two accesses; each access reads the
macro afresh. Their layouts are in the specification (:doc:`spec`, Memories).

Commands and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

``PILOTS``, ``SB_FIRST``, ``SB_WIDTH``, ``ELEM_BASE``, ``STEP_LIMIT``, ``WEIGHT_SHIFT`` and
``DELAY_SCALE`` may be written at any time. An arm copies them into the burst's own settings, so
a write during a burst takes effect at the next one.

``ARM`` is accepted only when the engine is idle and the settings are legal:

* P from 1 to 8,
* ``SB_WIDTH`` a multiple of 32 from 192 to 512,
* ``SB_FIRST`` even and ``SB_FIRST + 8 x SB_WIDTH`` at most 4,096,
* ``ELEM_BASE`` even.

Otherwise the arm is refused: the access returns ``cfg_error``, ``STATUS.arm_refused`` is set
and nothing else changes. ``DELAY_SCALE``, ``STEP_LIMIT`` and ``WEIGHT_SHIFT`` take any value.

``ABORT`` is always accepted. It ends any burst at once: contexts, drains, the rotator, the fit
and any record not yet on ``est_*`` are dropped, and the engine becomes idle. No record is on
``est_*`` once the acknowledge of the ``ABORT`` write has risen. A reset of ``clk_cal`` ends a
burst in the same way, and no record is on ``est_*`` from the fourth ``clk_cal`` cycle after
``rst_cal_n`` falls (the reset synchronizer and one cycle of synchronous reset). Sum-bank and fit
words keep whatever was last written. A write with both ``ARM`` and ``ABORT`` set acts as an
abort alone and returns no error.

A burst is complete when its last code record has left. ``BURSTS`` then counts up. The engine
becomes idle once the burst's last beat has also arrived, and a stream fault in the beats after
the last code record still sets ``stream_fault``.

Memory windows answer only while the engine is idle. At any other time an access to
``REF``, ``SUM`` or ``FIT`` completes with ``cfg_error`` and changes nothing. Because the
settings are copied at the arm and the windows are closed until the engine is idle again, no
register access can meet the burst on a memory or a setting.

Accesses around a stream fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream fault ends a burst over three cycles of ``clk_cal``. Let T be the cycle after the one in
which the faulty beat is on ``fft_*``, so the beat sits in the input flops in T and the checker
judges it there. The engine is still streaming in T. In T + 1 ``streaming`` and ``armed`` are
low and the fault is raised, and in T + 2 the fault's clear reaches the engine, which drops
everything in flight at the end of that cycle. From T + 3 the engine is idle until the next arm,
and no record is on ``est_*``.

The clear comes one cycle after the fault, so an access that executed in T + 1 and saw an idle
engine would meet it: a window request and an arm both reach the engine in the cycle after
they execute. From release 1.4 the engine therefore counts as busy in T + 1, and an access there
is refused like any access to a busy engine.

Every access executes in a single ``clk_cal`` cycle, and a window access then waits for its
memory's reply. That cycle lies a few ``clk_cal`` cycles
after ``cfg_req`` rises, behind the port flop and the two-flop synchronizer of the bridge, and
where exactly depends on the phase of the two clocks, so software cannot aim an access at a
given cycle. The table gives the outcome of an access by the cycle in which it executes.

.. list-table:: Outcome in release 1.4, by the cycle in which the access executes
   :header-rows: 1

   * - Cycle
     - Engine
     - ``REF``, ``SUM``, ``FIT`` read or write
     - ``ARM``
     - ``STATUS`` read
   * - T
     - busy (streaming)
     - ``cfg_error``, nothing changes
     - refused: ``cfg_error``, ``arm_refused`` set
     - bit 2 set, bit 0 clear, bit 8 not yet set
   * - T + 1
     - busy (fault raised)
     - ``cfg_error``, nothing changes
     - refused: ``cfg_error``, ``arm_refused`` set
     - bits 0 to 2 clear, bit 8 not yet set
   * - T + 2
     - busy only if work is still in flight (see below)
     - answers if idle, else ``cfg_error``
     - accepted if idle and the settings are legal, else refused
     - bit 8 set, bit 0 as the engine
   * - T + 3 and later
     - idle until the next arm
     - answers
     - accepted if the settings are legal
     - bits 0 and 8 set

An access that executes in T + 2 does not meet the clear either, because its window request or
arm reaches the engine in T + 3, after the clear. An arm accepted in T + 2 arms the engine for a
new burst as usual.

Only the windows, ``ARM`` and ``STATUS`` bit 0 depend on the engine being idle. ``ABORT``, the
settings, ``BURSTS``, ``ID``, ``REF_CHECK``, the flip registers and a write to ``STATUS`` behave
the same in every one of these cycles. An ``ABORT`` completes without error in each of them, and
a write of 1 to ``STATUS`` bit 8 that executes in T + 1 leaves the bit set, because the event
wins over its clear.

In T + 1 and T + 2 the engine is busy only through work that the burst left in flight. An in-band
beat of served elements within three cycles before the faulty beat is still in the context pipeline
in T + 1 (within two cycles, also in T + 2), and so is any drain or record that has not left.
Within a subband, with beats back to back, T + 1 and T + 2 are therefore busy in every release. A
fault that follows a gap of three or more cycles without an in-band beat, or that falls in the
lead-in or tail outside the subbands, with no drain or record in flight, finds no other work there.
T + 2 is then idle, and so is T + 1 in releases 1.0 to 1.3.

Software sees a refusal in T or T + 1 as it sees any refusal from a busy engine, and retries.
By the time the retry executes, tens of cycles later, the clear has emptied the engine and the
access proceeds. ``STATUS`` bit 8 then shows why the burst ended.

Releases 1.0 to 1.3 differ in T + 1 only. Their idle condition ignores the fault, so if nothing
else is in flight the engine reads idle in T + 1, and:

* a ``FIT`` read opens the window, and the clear in T + 2 drops the request in the cycle in
  which the memory grants it. No ``cfg_ack`` comes, and no other access, ``ABORT`` included,
  can start until ``rst_cal_n``.
* a ``SUM`` or ``REF`` access answers normally, because those windows ignore the clear.
* an ``ARM`` completes without error, but its arm meets the clear in T + 2 and the clear wins.
  The engine stays idle, ``arm_refused`` stays clear, and the burst never starts.
* a ``STATUS`` read returns bit 0 set and bit 8 still clear.

:doc:`integration` (Known defects of releases 1.0 to 1.3) gives how software avoids both cases
on those releases.

Resets
------

Each reset is an asynchronous input that enters a two-flop synchronizer in its own clock
domain. ``rst_cfg_n`` also enters one on ``clk_cal``, which keeps the bridge's ``clk_cal`` half
from starting an access while the port half is in reset. The logic behind the synchronizers
resets synchronously, so each clock must run while its reset is low. ``clk_cfg`` may stop while
``cfg_req`` and ``cfg_ack`` are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_cal_n``
     - 8 cycles of ``clk_cal``
     - every burst, status bit, setting and record in flight; the engine is idle afterwards
   * - ``rst_cfg_n``
     - 4 cycles of ``clk_cfg``
     - the port half of the bridge: ``cfg_ack``, ``cfg_rdata`` and ``cfg_error`` are low

The minimum covers the synchronizer's two stages and one cycle of synchronous reset, with
margin. Neither reset clears the macros.

``rst_cal_n`` alone
   During the reset and until its synchronizer releases, beats are ignored and ``est_valid`` is
   low. A register request made meanwhile waits and is served after the reset ends, exactly
   once. A request that had already taken effect before the reset is not repeated: its
   acknowledge is held through the reset by flops that the reset does not clear, and completes
   normally.

``rst_cfg_n`` alone
   The port half drops its internal request and ``cfg_ack``. A request in flight then takes
   effect once or not at all, and the master must issue it again if it needs it. After the
   reset, the port accepts a new request once the internal acknowledge of the old one has fallen.
   A request that is raised in the first cycle after the reset ends is served.

Both together
   Each behaves as above, in any order and at any overlap. A request in flight when they fall
   either takes effect before ``rst_cal_n`` takes hold, and is then cleared by it, or does not
   take effect at all, so a request that waits behind ``rst_cal_n`` is dropped once ``rst_cfg_n``
   falls. After both have ended the engine is idle with reset settings, and the
   first request is served once.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in[k]`` to ``scan_out[k]`` on both clocks at up to
100 MHz. While ``scan_en`` is high, every clock gate passes the clock. In functional operation
``scan_en`` must be 0, and ``scan_out`` then has no defined value.
