Jiangxi-CAL specification
=========================

Jiangxi-CAL measures the loopback response of the 128 analog-beamformed elements of the radio
(four RF chains of 32 elements) and turns each element's phase-against-frequency line into a
6-bit true-time-delay code and a 6-bit phase code. It is one flat block, ``jiangxi_cal``,
clocked by ``clk_cal`` at 1.2288 GHz (813.8 ps), with a register port on ``clk_cfg`` at
200 MHz. The ports, registers, records and resets are specified in :doc:`interface`. This page
gives the function and its arithmetic bit for bit, then the pipeline, the memories and the
clocking. The floorplan and the budgets are in :doc:`floorplan`.

The reference model (``model/cal_model.py``) implements this page and :doc:`interface`. Where
the RTL and the model disagree, this page decides which one is wrong.

Operation
---------

Software loads the reference table, writes the burst settings and arms the engine. The FFT then
sends a burst of loopback pilots: P symbols of each of the four chains, two subcarriers a
cycle. Each element owns a comb of subcarriers: subcarrier k belongs to element k mod 32 of the
beat's chain. Lane 0 carries even subcarriers, so it serves the even elements, and lane 1 the
odd ones.

For every subcarrier inside the eight subbands, the sample is multiplied by the stored reference
(the conjugate pilot times the inverse of the loopback path's response). The products of one
element within one subband are summed in an element context. At the subband's last subcarrier
the contexts are copied to shadows and drained, element by element, into the sum bank of the
chain, where they add over the P symbols. On the final symbol each new sum is also turned into a
phase and a magnitude by a 16-iteration vectoring rotator, and an estimate record leaves on the
east port. The phase is unwrapped against the element's previous subband, and five weighted sums
per element are kept in the fit words. After subband 7 of a chain, a least-squares line of
phase against subband frequency is fitted for every element, and a code record leaves with the
two codes.

A burst serves ``CONTEXTS`` elements of every chain, from ``ELEM_BASE`` upward (mod 32).
``CONTEXTS`` is a parameter of the RTL (even, 16 to 32). It is 32 in this design, so every element
is served. Element e of a chain is served when ``r = (e - ELEM_BASE) mod 32`` is below
``CONTEXTS``; it then uses context ``r / 2`` (rounded down) of lane ``e mod 2``.

Subbands
--------

Eight uniform subbands are set by ``SB_FIRST`` and ``SB_WIDTH`` (W). Subband s holds
subcarriers ``SB_FIRST + s W`` to ``SB_FIRST + (s + 1) W - 1``. Subcarriers outside all
subbands are ignored. Because W is a multiple of 32 and ``SB_FIRST`` is even, every element has
exactly ``n = W / 32`` pilots in each subband (6 to 16), and subband edges fall between beats.

The mean of an element's pilot positions is not the subband's center. Element e's first pilot
in any subband lies ``o = (e - SB_FIRST) mod 32`` subcarriers above the subband's first
subcarrier, so its pilots sit on average ``o - 15.5`` subcarriers from the center. The fit
corrects for this offset (see Fit).

Despreading
-----------

Each lane multiplies its sample ``(I, Q)`` by the reference ``(RI, RQ)`` of its subcarrier, all
16-bit signed:

::

   re = I x RI - Q x RQ
   im = I x RQ + Q x RI
   PI = sat18(floor((re + 2^13) / 2^14))        rounded half up to 18 bits
   PQ = sat18(floor((im + 2^13) / 2^14))

``sat18`` clamps to -131072 .. 131071. ``re`` lies within +-(2^31 - 2^15), so ``PI`` never
clamps. ``im`` can reach 2^31 in one case only, I = Q = RI = RQ = -32768, where ``PQ`` would be
131072 and is clamped to 131071.

Reference words and SECDED
--------------------------

Each reference word is 39 bits: data ``d[31:0]`` with ``RI = d[15:0]`` and ``RQ = d[31:16]``,
six Hamming check bits ``c[5:0]`` in bits 37:32 and an overall parity bit ``c6`` in bit 38. The
code is an extended Hamming code over positions 1 to 38:

* Positions that are powers of two (1, 2, 4, 8, 16, 32) belong to check bits. Data bit
  ``d[j]`` takes the j-th remaining position in ascending order (d[0] at 3, d[1] at 5, d[2]
  at 6, d[3] at 7, d[4] at 9 ... d[31] at 38).
* ``c[i]`` is the XOR of the data bits whose position has bit i set.
* ``c6`` is the XOR of all 32 data bits and ``c[5:0]``, so the 39-bit word has even parity.

On each lookup the decoder forms the syndrome ``s[i] = c[i] XOR (c[i] recomputed from the stored
data)`` and the parity ``p``, the XOR of all 39 stored bits:

.. list-table::
   :header-rows: 1

   * - Syndrome and parity
     - Result
   * - s = 0, p = 0
     - no error
   * - p = 1 and s = 0 or a power of two
     - a check bit is wrong: corrected, data used as stored
   * - p = 1 and s a data position (at most 38)
     - that data bit is inverted: corrected
   * - p = 1 and s above 38
     - uncorrectable
   * - p = 0 and s not zero
     - uncorrectable (double error)

A corrected word sets ``STATUS`` bit 10. An uncorrectable word forces that subcarrier's product
to zero (``PI = PQ = 0``), sets ``STATUS`` bit 11 and marks the element-subband, so the flag
reaches the element's estimate and code records. Only subcarriers that are accumulated (inside a
subband, of a served element, during a burst) report errors.

Element contexts
----------------

Each context holds a 22-bit signed I and Q sum. The first pilot of an element in a subband loads
the context, and later pilots add to it. With at most 16 pilots of at most 2^17 in magnitude, the
sum cannot overflow 22 bits. Each context carries its own valid flag in an ungated flop, so a
clear (reset, abort or arm) restarts every context in one cycle whatever its gated flops hold.

At the subband's last beat every context is copied to its shadow and the contexts restart. The
shadows then drain into the chain's sum bank in drain order (element ``ELEM_BASE + i``, i = 0 to
``CONTEXTS - 1``), one element every two cycles: a read of the bank word, then a write. One drain
takes ``2 x CONTEXTS`` cycles (64), and a subband lasts at least 96 beats, so a drain always ends
before the next copy.

Sum banks
---------

Bank c holds chain c's sums, one 64-bit word per subband and element at address ``32 s + e``.

::

   symbol 0:      I = sext24(ctx.I)          Q = sext24(ctx.Q)       (the read word is ignored)
   later symbols: I = sat24(I_old + ctx.I)   Q = sat24(Q_old + ctx.Q)

``sat24`` clamps to -2^23 .. 2^23 - 1. The saturated flag of the word is set when either add
clamps, and stays set over later symbols. The uncorrectable flag is the OR of this symbol's
flag and, after symbol 0, the stored one. Symbol 0 writes both flags fresh.

On the final symbol (P - 1) the new sum also goes to the rotator, turned into the right
half-plane first:

::

   if I < 0:  x0 = -I,  y0 = -Q,  z0 = 0x8000
   else:      x0 =  I,  y0 =  Q,  z0 = 0

Rotator
-------

``cal_cordic`` is a vectoring rotator of 16 iterations, one pipeline stage each, on 26-bit
signed x and y and a 16-bit phase z (a fraction of a turn, modulo 2^16). Iteration i (0 to 15)
uses the values from iteration i - 1:

::

   if y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + A[i]
   else:       x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - A[i]

``>>>`` is an arithmetic shift (floor division by 2^i). ``A[i] = floor(65536 atan(2^-i) / 2 pi +
1/2)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

The phase is z after iteration 15, and the magnitude is x after iteration 15. x never decreases
and stays below 2^25, so the magnitude is a 25-bit unsigned number that includes the rotator's
gain of about 1.647. A zero sum gives magnitude 0 and the phase that the iterations give
(0x4706, the sum of A[i]).

Unwrap
------

``cal_unwrap`` keeps, per element, the unwrapped phase u of its previous subband (20-bit
signed, in units of 2^-16 turn). For the estimate of subband s with phase p:

::

   s = 0:  u = sext16(p)                      step = 0
   s > 0:  d = sext16((p - u_prev) mod 2^16)  u = u_prev + d
           step = |d| > STEP_LIMIT            (|d| up to 32768, unsigned compare)

``|u|`` is at most 2^18, so 20 bits never wrap. The step bit goes into the estimate record and,
ORed over the subbands, into the code record.

The weight is the magnitude after the weight shift, saturated to 16 bits:
``w = min(floor(mag / 2^WEIGHT_SHIFT), 65535)``. With ``x = 2 s - 7`` (-7, -5 ... 7), each estimate
adds into the element's five sums:

.. list-table::
   :header-rows: 1

   * - Sum
     - Width
     - Bound
   * - Sw = sum of w
     - 19 unsigned
     - 8 x 65535
   * - Sx = sum of w x
     - 22 signed
     - 16 x 65535
   * - Sxx = sum of w x^2
     - 24 unsigned
     - 168 x 65535
   * - Sp = sum of w u
     - 39 signed
     - 8 x 65535 x 2^18
   * - Sxp = sum of w x u
     - 41 signed
     - 7 x 8 x 65535 x 2^18

Subband 0 writes the sums, the phase and the flags fresh, writes the codes and the fit-invalid bit
as zero, and ignores what it reads, so earlier contents of the fit words never leak into a burst.

Fit
---

After the last estimate of a chain's subband 7, ``cal_fit`` reads each served element's fit
words in drain order and computes, with integer arithmetic:

::

   D  = Sw Sxx - Sx^2
   Nb = Sw Sxp - Sx Sp
   Na = Sxx Sp - Sx Sxp
   b  = trunc(Nb / D)                             slope, 2^-16 turn per unit of x
   a1 = trunc(Na / D)                             intercept at x = 0
   o  = (e - SB_FIRST) mod 32
   c  = floor((b (2 o - 31) R[n] + 2^20) / 2^21)   comb-offset correction
   a  = a1 - c                                    band-center intercept
   phase_code = floor((a + 512) / 1024) mod 64
   ttd_code   = clamp(floor((-b x DELAY_SCALE + 2^19) / 2^20), 0, 63)

``trunc`` rounds toward zero. ``n = SB_WIDTH / 32`` and ``R[n] = floor(65536 / n + 1/2)``:

.. list-table::
   :header-rows: 1

   * - n
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - R[n]
     - 10923
     - 9362
     - 8192
     - 7282
     - 6554
     - 5958
     - 5461
     - 5041
     - 4681
     - 4369
     - 4096

The correction removes the element's comb offset: its samples sit ``(2 o - 31) / W`` units of x
from the subband centers, so the intercept at x = 0 is ``a = a1 - b (2 o - 31) / W``, with
``1 / W`` taken as ``R[n] / 2^21``. For example, with ``SB_FIRST = 0``, W = 192 and a slope of
0.4 turn per subband (b = 13107), element 0 (o = 0) gets c = -2116 and element 31 (o = 31) gets
c = +2116, so two elements with the same line get the same phase code.

``b`` is a weighted mean of pairwise slopes between subbands, each at most 2^15 / 2 = 2^14 in
magnitude, so it fits 16 bits signed; ``a`` fits 23 bits. When ``D <= 0`` (all weight in one
subband, or none) the fit is invalid: both codes, ``b`` and ``a`` are zero, the fit-invalid bit
is set in the code record and ``STATUS`` bit 14 is set.

The code record has no free bit to show that the true-time-delay code was clamped, so from
release 1.3 ``STATUS`` bit 15 (``delay_clamped``) does. It is set in the cycle in which a code
record leaves on ``est_*`` whose ``floor((-b x DELAY_SCALE + 2^19) / 2^20)`` lay below 0 or above
63. A record with the fit-invalid bit never sets it, and a record dropped by ``ABORT`` or by a
``clk_cal`` reset sets nothing. For example, with ``DELAY_SCALE`` = 0x8000 a slope of b = -2016
gives floor(63.5) = 63, a true 63, while b = -2048 gives 64, which is clamped to 63 and sets the
bit. The bit's clearing is given with the other status bits in :doc:`interface` (Register map).

The codes and the fit-invalid bit are written back into the element's fit words, and the code
record leaves. One chain's fit ends within 2,048 cycles of its last estimate, so it never queues
behind the next chain, and the last codes of a burst leave within 4,096 cycles of its last beat.

Memories
--------

Nine SRAM macros of the kit hold the tables, each behind a ``cal_sram_*`` wrapper.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
   * - ``u_ref0``, ``u_ref1``
     - fakeram7_2048x39
     - subcarrier / 2 (lane 0 even, lane 1 odd subcarriers)
     - 38 ``c6``, 37:32 ``c[5:0]``, 31:16 RQ, 15:0 RI
   * - ``u_sum0`` to ``u_sum3``
     - fakeram_256x64
     - 32 subband + element, one bank per chain
     - 23:0 I, 47:24 Q, 48 saturated, 49 uncorrectable, 63:50 zero
   * - ``u_fit0``
     - fakeram7_128x64
     - 32 chain + element
     - 18:0 Sw, 40:19 Sx, 60:41 u, 61 step, 62 saturated, 63 uncorrectable
   * - ``u_fit1``
     - fakeram7_128x64
     - 32 chain + element
     - 23:0 Sxx, 62:24 Sp, 63 fit invalid
   * - ``u_fit2``
     - fakeram7_128x64
     - 32 chain + element
     - 40:0 Sxp, 46:41 true-time-delay code, 52:47 phase code, 63:53 zero

The flags in ``u_fit0`` are the element's ORs over subbands so far. Fit-word rows of elements that
a burst does not serve are not touched by it.

The references are looked up on every valid beat and answer the register port only while the
engine is idle. A sum bank belongs to the drain during a burst. The fit words serve the unwrap
first (a read on the drain's cycle, a write on the other), the fit in the cycles the unwrap
leaves free, and the register port only while idle.

The kit's models of these macros OR a write into the old word and leave the read data unknown
while the macro is not enabled, and the 128x64 macro ships no model. The project has its own
model of each macro (``rtl/sram/``), used for RTL and gate-level simulation alike. With
``ce_in`` high, a write replaces the word and ``rd_out`` takes the old word; a read sets
``rd_out`` to the word. With ``ce_in`` low, ``rd_out`` holds its last value. The macros' timing
views are typical-only, so every figure that rests on them is an estimate.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cycles
   * - ``cal_ingress``
     - port registers, stream check, element, context and subband of each lane
     - 1
   * - ``cal_refmem``
     - two 2048x39 lookups at address index / 2, capture flops at the read pins
     - 2
   * - ``cal_secded``
     - carry the word from the pins, correct and flag
     - 1
   * - ``cal_despread`` (x2)
     - 16 x 16 complex multiply, round to 18 bits
     - 3
   * - ``cal_context`` (x2)
     - ``CONTEXTS / 2`` contexts a lane, clock-gated by context
     - 1
   * - copy
     - contexts to shadows at the subband's last beat
     - 1
   * - ``cal_sumbank``
     - read, add the shadow, saturate, pre-rotate
     - 2
   * - ``cal_cordic``
     - 16 iterations, one a stage
     - 16
   * - ``cal_unwrap``
     - unwrap, step flag, weight
     - 2
   * - ``cal_egress``
     - record select and port register
     - 1
   * - total
     -
     - 30

The latency of 30 cycles of the 33 that the requirements allow is the one given in
:doc:`interface`. Two rotator iterations in one stage were estimated at about 876 ps in LVT at
the slow corner, over the 788.8 ps left after uncertainty, so every iteration has a stage.

RTL freeze
----------

The RTL is frozen as it stands since commit 5b58fd5, with a latency of exactly 30 cycles from the
beat carrying a subband's last subcarrier to that subband's first estimate record. The FFT and
array-controller sequencers hard-code this value. The routed runs so far (R07 onwards) asked for
no RTL change: every miss they found was met in the flow, the constraints or the sign-off
configuration. From now on an RTL change needs a reason from a report, a review or a failing
test, and the latency stays at 30.

Release 1.3 changes the RTL to add ``STATUS`` bit 15 and ``ID`` version 2, because software
could not tell a clamped delay code from a true 0 or 63 without recomputing it from the slope and
``DELAY_SCALE``. The change is made as an ECO on the routed database of release 1.2. One patch
covers the RTL, the model, the testbench and the cases, and it is applied to a copy in the build,
so ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay as released. Ports, pins, record formats,
the latency of 30 cycles, the 4,096-cycle bound on the codes and every other register are
unchanged. Databases of earlier releases read ``ID`` version 1 and have no bit 15.

Release 1.4 changes the RTL again, in the idle condition alone, and raises the ``ID`` version to
3. Up to 1.3 the engine counted as idle in the cycle in which a stream fault is raised, one cycle
before the fault's clear reaches the engine, so a ``FIT`` window read that executed there could
hang the register port and an ``ARM`` there was lost (:doc:`interface`, Accesses around a stream
fault). From 1.4 the engine is busy in that cycle and such an access is refused. The change is a
second patch, applied after that of 1.3 to a copy in the build, and an ECO on the routed database
of release 1.3. Everything else is as in 1.3.

Release 1.5 changes the register bridge alone. Up to 1.4, with both resets at their minimum
lengths, the ``clk_cal`` half could leave its reset before the port half had cleared its request
level and then execute the request in flight, or at power-up whatever the unreset held words
decode to. From 1.5 ``rst_cfg_n`` also enters a ``cal_sync`` on ``clk_cal``, and the ``clk_cal``
half starts no access while it is low. The change is a third patch and an ECO on the routed
database of release 1.4. The ``ID`` stays at version 3, since no register changes. Everything
else is as in 1.4.

Clocking and resets
-------------------

Everything runs on ``clk_cal`` except the port half of ``cal_cfg_bridge`` (about a hundred
flops on ``clk_cfg``). The port half captures the request (write flag, address and write data)
into its own registers and raises an internal request level, which crosses into ``clk_cal``
through a two-flop ``cal_sync``. The ``clk_cal`` half executes the access once, holds the read
data and error in its registers and raises an internal acknowledge level, which crosses back
through another ``cal_sync``. The port half drops its internal request as soon as it sees the
acknowledge, copies the response and raises ``cfg_ack``, which it holds until ``cfg_req``
falls. The ``clk_cal`` half drops its acknowledge when the synchronized request is low.

The ``clk_cal`` half's acknowledge and response flops are left out of ``rst_cal_n``. They are
set in the cycle in which the access takes effect and cleared only when the synchronized request
is low. A ``clk_cal`` reset between an access and the port's view of its acknowledge therefore
neither repeats the access nor loses its response. Every write takes effect in the one cycle that
sets the acknowledge, so an access that the reset interrupts before that cycle has not taken
effect and simply runs after the reset. The one exception is a reference-window write, which
reaches the macro two cycles before its acknowledge: a ``clk_cal`` reset in those two cycles makes
the write run again after the reset, with ``FLIP_DATA`` and ``FLIP_CHECK`` back at zero, so the
word ends up as the unflipped write would leave it.

Each reset enters its own ``cal_sync``, and all other logic resets synchronously, so scan needs
no reset bypass and no flop has an asynchronous reset. From release 1.5 ``rst_cfg_n`` enters a
second ``cal_sync`` on ``clk_cal``. While its output is high the ``clk_cal`` half of the bridge
starts no access, because the port half's request level and held words are stale until the port
half's own reset has cleared them. The hold-off rises two ``clk_cal`` cycles after ``rst_cfg_n``
falls, so it is up before the ``clk_cal`` half can leave a reset of minimum length, and it falls
two cycles after ``rst_cfg_n`` rises, after the port half has cleared its request. Every crossing is bounded in the
constraints by a maximum delay of 800 ps (well under one ``clk_cal`` period of settling for the
synchronizers), with no hold check.

Clock gates (``cal_clock_gate``) are the kit's integrated clock-gating cell, with its test
enable on ``scan_en``. Each context has its own gate, opened in the cycle in which its lane
writes it; the shadows of each lane share one gate, opened at the copy.
