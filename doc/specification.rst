=====================================
LTEM light-time link emulator core
=====================================

Design
======

The light-time link emulator core (top module ``ltem``) sits between the
converter of a spacecraft transponder test set and its memory controller. It
carries two legs, uplink and downlink. Each leg takes 16-bit I/Q samples from
the converter at 10 MS/s, stores them in a ring buffer in external memory over
AXI4, and reads them back minutes later at the delay that a cubic range model
gives. The read stream is delayed by a fraction of a sample in a polyphase
interpolator, rotated by the carrier phase of the delay plus a plasma
scintillation term, and returned to the converter. Software loads range
segments, carrier scales, noise settings and the coefficient table over
AHB-Lite.

The block is hardened flat in sky130hd as one level named ``ltem``. Its size
is set by the parameter ``TAPS``, the interpolator length. The RTL accepts 8,
12, 16, 20 and 24, with ``TAPS/4`` coefficient macros, and this design uses 8,
so it has two coefficient macros and six macros in all. We chose 8 because it
gave the count nearest the 40,000-cell target in the first synthesis (76,543
cells, from the table in the run record First synthesis and the choice of
TAPS).

Data flow of one leg
--------------------

The write path runs west to east. A converter sample is registered at the west
pins and written into the leg's write staging macro on clk_dsp. The clk_mem
side reads the macro in pairs of words, packs them into 64-bit beats and hands
bursts to the AXI4 master, which writes them into the leg's ring.

The read path runs east to west. The AXI4 master fetches ahead of the read
position into the read staging macro on clk_mem. On clk_dsp the leg pulls one
sample per output period into its flop window, or none or two when the integer
delay steps. The interpolator forms one complex output in eight clk_dsp
cycles, the CORDIC rotator applies the phase, and the result is registered at
the west pins.

The two legs are identical. They share the coefficient memory, the AXI4 master
and the register file.

.. table:: Units

   ========================================  ======================  =========  ======================
   Unit                                      Module                  Instances  Clock
   ========================================  ======================  =========  ======================
   Write staging buffer control              ltem_write_stage        2          clk_dsp and clk_mem
   Read staging buffer control               ltem_read_stage         2          clk_mem and clk_dsp
   AXI4 master                               ltem_axi_master         1          clk_mem
   Memory-side stream control                ltem_mem_control        1          clk_mem
   Stream control and schedule counter       ltem_sequencer          1          clk_dsp
   Leg datapath                              ltem_leg                2          clk_dsp
   Range model                               ltem_range              2          clk_dsp
   Scintillation noise source                ltem_noise              2          clk_dsp
   Flop window                               ltem_window             2          clk_dsp
   Polyphase interpolator                    ltem_interp             2          clk_dsp
   CORDIC rotator                            ltem_cordic             2          clk_dsp
   Coefficient memory and port 0 schedule    ltem_coef_mem           1          clk_dsp
   AHB-Lite register file, segment shadow    ltem_regs               1          hclk and clk_dsp
   Clock controllers                         ltem_clock_controller   2          raw and tree clocks
   ========================================  ======================  =========  ======================

.. table:: Memories

   ==============================  =================================  ===================  ===================
   Instance                        Macro                              Port 0               Port 1
   ==============================  =================================  ===================  ===================
   u_up_write_ram, u_dn_write_ram  sky130_sram_1kbyte_1rw1r_32x256_8  write, clk_dsp       read, clk_mem
   u_up_read_ram, u_dn_read_ram    sky130_sram_1kbyte_1rw1r_32x256_8  write, clk_mem       read, clk_dsp
   u_coef_mem.u_coef_ram[0..1]     sky130_sram_2kbyte_1rw1r_32x512_8  read and write,      tied off
                                                                      clk_dsp
   ==============================  =================================  ===================  ===================

Every SRAM sits behind a wrapper that captures its read data in a flop at the
macro pins. An address given in cycle ``c`` has its data in that flop during
cycle ``c + 2``. The SRAM Liberty models are typical only, so every SRAM timing
figure in this document is an estimate.

Stream model
============

Positions and periods
---------------------

Sample positions are 40-bit unsigned counts. Input position ``k`` is the
``k``-th sample accepted on a leg since the stream started, ``k = 0`` first.
A sample is accepted in every clk_dsp cycle in which ``cnv_*_in_valid`` is high
while the stream runs, so inputs need no alignment to the schedule. A sample
that finds the write staging buffer full is still counted, so it keeps its
position, but it is not stored.

An output period is eight clk_dsp cycles. Period ``n = 0`` is the first period
after the stream starts. The schedule counter ``cycle`` (0 to 7) restarts at 0
when the stream starts. The uplink's period ``n`` begins at cycle 0 and the
downlink's at cycle 4, and each leg works in its local slot
``s = (cycle - OFFSET) mod 8`` with ``OFFSET`` 0 for the uplink and 4 for the
downlink. The output of period ``n`` leaves the block a fixed number of cycles
after period ``n`` begins, so the ``n``-th ``cnv_*_out_valid`` pulse since the
start (counting from 0) carries the output of period ``n``. The pulse comes
once in every period of its leg while the stream runs, whatever the data.

Ring buffer
-----------

Each leg has a ring of ``2^N`` positions, ``N = RING_LOG2``. Position ``p`` is
stored at byte address ``RING_BASE + 4 * (p mod 2^N)``, as the 32-bit word
``{I, Q}``. The AXI4 master writes and reads only whole bursts of 16 positions
(eight 64-bit beats), aligned to 16 positions, so a burst is 64 bytes and never
crosses a 4 KB boundary. A read of a burst is issued only after the write
response of that burst has returned. This read-after-acknowledged-write rule
is the only ordering between a leg's writes and reads.

No hardware interlock keeps the write of position ``p + 2^N`` from reaching
memory before the read of position ``p``, which uses the same ring slot. The
ring length is therefore a software rule. ``2^N`` must be larger than the
largest integer delay of the stream plus the staging depths, 256 positions of
a staging buffer and 64 positions of the four bursts that may be in flight::

   2^N > I_max + 256 + 64

A Mars delay of 1.2e10 samples needs ``N = 34``, which is 64 GiB of memory per
leg.

Write staging
-------------

The write staging buffer holds 256 words. The clk_dsp side writes position
``k`` into slot ``k mod 256`` when ``k - R_sync < 256``, where ``R`` is the
clk_mem read position and ``R_sync`` its synchronized copy. Otherwise the
sample is dropped and the leg's overflow event is set. The position exposed to
clk_mem, ``W_exposed``, crosses as a Gray code. It steps by at most one per
clk_dsp cycle toward ``k`` and never runs more than 511 ahead of ``R_sync``.

After an overflow, ``W_exposed`` therefore passes over the lost positions, and
clk_mem writes the stale word of their slots into the ring at those positions.
Every later sample keeps its ring position, so one overflow never changes the
replay delay of later samples.

Read staging
------------

The read staging buffer also holds 256 words. The clk_mem side writes position
``A`` into slot ``A mod 256`` in order, and only while ``A - U_sync < 256``,
where ``U`` is the oldest position that the clk_dsp side still needs. ``A`` and
``U`` cross as Gray codes. ``A`` steps by one per stored word. ``U`` never
moves backward and steps forward at most once every two clk_dsp cycles, which
gives its 40-bit compare a whole cycle. It steps only while it is at most 255
positions ahead of ``A`` as seen in clk_dsp, so every pointer difference fits
the Gray range.

When ``U_sync`` passes ``A`` (the reader has moved on after an underrun or a
forward jump), clk_mem skips. ``A`` steps by one per cycle up to ``U_sync``
without writing, the fetch position jumps forward with it, and read data still
in flight for skipped positions is discarded.

The clk_dsp side reads position ``q`` through port 1 and marks it ok when
``U <= q < A_sync``. Otherwise the window receives a zero sample that is not
ok. Because clk_mem never writes more than 255 positions past ``U_sync``, and
``U_sync`` never exceeds ``U``, a slot in that range still holds its own
position. R data with a response other than OKAY is stored as zero
words, which are ok, and sets the axi read error event.

Window and output
-----------------

For output period ``n`` with integer delay ``I(n)`` the window holds positions
``C(n) - (TAPS - 1)`` to ``C(n)``, where::

   C(n) = n - I(n) + TAPS/2 - 1        (signed, negative positions are zero and not ok)

Tap ``t`` (0 oldest, ``TAPS - 1`` newest) multiplies position
``C(n) - (TAPS - 1) + t``. The interpolated instant ``n - I(n) - p(n)/256``
then lies between taps ``TAPS/2 - 1`` and ``TAPS/2``.

Normally ``C`` moves by 0, 1 or 2 from one period to the next. A larger forward
move (a segment jump) empties the window, which is then refilled from the
staging buffer one or two positions per period. Positions not yet refilled are
zero and not ok. A forward jump of ``J`` positions also takes ``U`` about
``2J`` clk_dsp cycles to cross, so the output is zero for about ``J/4``
periods plus the fetch latency and about ``TAPS`` periods of refill. After a
backward move of ``J`` positions the positions below ``U`` are not ok, so the
output is zero for about ``J`` periods until the window has passed them.
``U`` stays at position 0 until the first set of a stream loads, so that load
is a forward jump to ``C(N_load)``, and the output is zero for about a quarter
of it in periods.

The output is the interpolated and rotated value when all ``TAPS`` window
samples are ok, and exactly zero otherwise. An output with a missing window
sample sets the leg's underrun event once the leg has given at least one full
output since the stream started.

Range model
===========

Each leg steps a cubic range segment by exact forward differences, once per
range step of ``2^K`` samples with ``K = 16``. A per-sample accumulator moves
linearly between the range points. We derive the step, the binary points and
the widths below from the worst case of a deep-space pass.

Arithmetic
----------

A segment has a base ``B`` (36-bit unsigned, samples), four forward
differences ``D0`` to ``D3`` (64-bit two's complement, LSB 2^-46 sample) and a
carrier scale ``S`` (32-bit unsigned, LSB 2^-20 carrier cycle per sample of
delay). It loads at output period ``N_load`` (see `Segment sets`_). For
``n >= N_load``::

   j = n - N_load
   s = j >> 16                          (range step)
   m = j mod 2^16                       (sample within the step)

At each step boundary (``m`` returns to 0 with ``s >= 1``) the differences are
updated together from their old values, each modulo 2^64::

   D0 += D1,  D1 += D2,  D2 += D3

Each sample then gives::

   X(n)   = D0(s) * 2^16 + m * D1(s)                 80-bit two's complement, LSB 2^-62 sample
   Q(n)   = (B * 2^24 + (X >>> 38)) mod 2^60         LSB 2^-24 sample, >>> is arithmetic (floor)
   I(n)   = Q[59:24]                                 integer delay
   p(n)   = Q[23:16]                                 interpolator phase, 256 phases
   phi(n) = (Q * S) mod 2^44                         carrier phase, LSB 2^-44 cycle
   phi16  = phi[43:28]

``X`` is kept as an accumulator, with ``X = D0 * 2^16`` at ``m = 0`` and
``X += D1`` at each later sample. Only ``Q[43:0]`` enters the carrier product. Until the
first segment of a stream has loaded, the leg has no segment and its output is
zero (no window sample is ok), without setting underrun.

Software forms the differences from the cubic ``r(s) = c0 + c1 s + c2 s^2 +
c3 s^3``, with ``s`` in range steps and ``r`` in samples relative to ``B``, as
``D0 = c0``, ``D1 = c1 + c2 + c3``, ``D2 = 2 c2 + 6 c3`` and ``D3 = 6 c3``, each
rounded to 2^-46.

Worst-case dynamics
-------------------

The worst case is a Mars pass seen from a station on the rotating Earth, at
one sample per 100 ns. A range rate of 30 km/s gives the first derivative of
the delay, and the station's centripetal acceleration (0.034 m/s^2) and its
rate of change give the second and third.

.. table:: Worst-case delay and its derivatives, in samples

   =============  ===================  =========================  ============================
   Quantity       Per sample           Per range step (2^16)      Held as
   =============  ===================  =========================  ============================
   Delay          1.2e10               1.2e10                     ``B``, 34 of its 36 bits
   Rate           1e-4                 6.6                        ``D1``, 2^48.7 LSB
   Acceleration   2^-56                2^-24                      ``D2``, 2^22 LSB
   Jerk           2^-93                2^-45                      ``D3``, 2 LSB
   =============  ===================  =========================  ============================

Stepping once per sample fails in 64 bits. A register that holds the whole
delay needs 35 bits above the binary point with its sign, which leaves an LSB
of 2^-29 sample. The second and third differences per sample, 2^-56 and 2^-93,
are then 2^-27 and 2^-64 of an LSB and round to zero, so every segment becomes
a line. Splitting off the base does not save it, because even at an LSB of
2^-46 the per-sample acceleration is 2^-10 LSB. Over 10 s (1e8 samples) the
rounding of the third difference is multiplied by ``C(n,3)``, about 1.7e23, so
an error of 1e-6 sample needs an LSB near 2^-97, and the registers would need
about 115 bits even with the base split off.

The base and a 64-bit offset work. ``B`` carries the 34 integer bits of the
delay with two bits to spare (2^36 samples is 1.9 hours). The differences only
carry the change over one segment, so 18 integer bits with the sign (plus or
minus 131,072 samples) are plenty, and 46 fraction bits remain. Stepped once
per 2^16 samples, ``D2`` is 2^22 LSB and ``D3`` is 2 LSB, so both survive.

Interpolation error
-------------------

Between range points the delay moves on the chord. The error of linear
interpolation of a curve with second derivative ``r''`` over a step ``T`` is at
most ``r'' T^2 / 8``. With ``T = 2^16``::

   2^-56 * 2^32 / 8 = 2^-27 sample = 7.5e-9 sample

This is an eighth of the LSB of ``Q`` (2^-24 sample). Each doubling of the
step multiplies it by four, so ``K = 17`` would reach half an LSB and
``K = 18`` two LSB. A longer step would also shorten the accumulated error
below, so ``K = 16`` is the longest step that keeps the chord error well under
the resolution of ``Q``.

Accumulated quantization
------------------------

Because the stepping is exact, the only error over a segment comes from
rounding the four initial differences to 2^-46, at most ``e = 2^-47`` each.
After ``s`` steps the offset is::

   D0(s) = D0 + s D1 + C(s,2) D2 + C(s,3) D3

so its error is at most ``e (1 + s + C(s,2) + C(s,3))``. The cubic term
dominates.

.. table:: Worst-case accumulated error against segment length

   ==========  ===============  ========  =================
   Steps       Samples          Seconds   Error (samples)
   ==========  ===============  ========  =================
   256         16,777,216       1.68      2.0e-8
   512         33,554,432       3.36      1.6e-7
   945         61,931,520       6.19      1.0e-6
   1,024       67,108,864       6.71      1.3e-6
   ==========  ===============  ========  =================

The longest segment with an error of at most 1e-6 sample is 945 steps, 6.19 s.
At an X-band downlink (840 carrier cycles per sample of delay) 1e-6 sample is
8.4e-4 cycle. Software commits segments of 900 steps or less.

Carrier phase and scales
------------------------

The carrier phase of a leg is the exact product ``Q * S`` taken modulo one
cycle, at every sample. It is never accumulated from a rounded rate, so it
cannot drift, and its error is only that of ``Q``. One LSB of ``Q`` is 5e-5
cycle at 840 cycles per sample, which is why ``Q`` keeps 16 bits below the
interpolator phase.

``S`` is 32 bits with an LSB of 2^-20 cycle per sample of delay, so it covers
carriers up to 4,096 cycles per sample (41 GHz at 10 MS/s). Software programs
the two scales from one integer ``u``::

   S_up = 749 * u
   S_dn = 880 * u

For example ``u = 1,000,913`` gives an uplink of 7.1495 GHz and a downlink of
8.4000 GHz. The uplink carrier is set in steps of 749 LSB, 7.14 kHz.

Both phases are exact products, so the round-trip phase, the sum
``phi_up + phi_dn`` modulo 2^44, is exact bit for bit. Because the scales are
749u and 880u, the uplink phase scaled by the turnaround ratio 880/749 is the
integer ``880 * u * Q_up`` with no remainder. The round trip referred to the
downlink carrier, ``880 * u * (Q_up + Q_dn)`` modulo 2^44, is therefore exact as
well.

Noise source
============

Each leg has a shaped noise source with seed ``SEED`` (32 bits, 0 acts as 1),
gain ``G`` (16-bit unsigned) and shape ``A`` (4 bits). All three are static
while the stream runs. The state ``x`` is a 32-bit xorshift generator whose step
is, with logical shifts::

   x ^= x << 13;  x ^= x >> 17;  x ^= x << 5

At stream start ``x = SEED`` (or 1) and ``y = 0`` (24-bit two's complement).
The noise of period ``n`` is computed during period ``n - 1``, and that of
period 0 at the start. For each period four steps give the states ``u0`` to
``u3``, and::

   g      = u0[31:20] + u1[31:20] + u2[31:20] + u3[31:20] - 8190      (signed)
   y      = (y + ((g * 256 - y) >>> A)) mod 2^24                      (24-bit wrap)
   psi(n) = ((y * G) >>> 22) mod 2^16

Period 0 uses the first four steps after the seed. ``g`` lies within plus or
minus 8,190, so ``g * 256`` fits in 24 bits and ``y``, which stays between its
old value and ``g * 256``, never wraps.
``A`` sets the pole of the one-pole filter (0 gives white noise), and ``G``
scales the result to at most half a turn.

The rotation angle of period ``n``, in units of 2^-16 turn, is::

   theta(n) = (psi(n) - phi16(n)) mod 2^16

The delay rotates the carrier backwards, hence the minus sign.

Interpolator
============

The coefficient ``h[p][t]`` of phase ``p`` and tap ``t`` is 16-bit two's
complement Q1.15, written by software for 256 phases and ``TAPS`` taps. For
period ``n`` with phase ``p = p(n)`` and window samples ``(I_t, Q_t)``::

   acc_I = sum over t of h[p][t] * I_t            (exact, 37 bits signed)
   acc_Q = sum over t of h[p][t] * Q_t
   yI    = sat16((acc_I + 2^14) >>> 15)
   yQ    = sat16((acc_Q + 2^14) >>> 15)

``sat16`` limits to the range -32,768 to 32,767. If any window sample is not
ok, ``yI = yQ = 0``. The table is meant to delay the input by ``p/256`` sample
about the centre given in `Window and output`_, but its contents are the
software's choice and the arithmetic holds for any table.

CORDIC rotator
==============

The rotator turns ``yI + j yQ`` counterclockwise by ``theta`` turns. The angle
is first reduced to a quadrant and a remainder within one eighth of a turn::

   t  = (theta + 2^13) mod 2^16
   q  = t[15:14]
   z0 = (t[13:0] - 2^13) * 16           20-bit signed, units of 2^-20 turn

.. table:: Pre-rotation

   ==========  ============
   ``q``       ``(x, y)``
   ==========  ============
   0           (yI, yQ)
   1           (-yQ, yI)
   2           (-yI, -yQ)
   3           (yQ, -yI)
   ==========  ============

``x`` and ``y`` are 20-bit signed, so the negation of -32,768 is exact. Sixteen
iterations ``i = 0`` to 15 follow, each from the old values, with ``d = +1``
when ``z >= 0`` and ``d = -1`` otherwise::

   x' = x - d * (y >>> i)
   y' = y + d * (x >>> i)
   z' = z - d * A_i

The elementary angles are ``A_i = round(atan(2^-i) / (2 pi) * 2^20)``:

.. table:: Elementary angles

   ======  =======  ======  =======  ======  =======  ======  =======
   ``i``   ``A_i``  ``i``   ``A_i``  ``i``   ``A_i``  ``i``   ``A_i``
   ======  =======  ======  =======  ======  =======  ======  =======
   0       131072   4       10417    8       652      12      41
   1       77376    5       5213     9       326      13      20
   2       40884    6       2607     10      163      14      10
   3       20753    7       1304     11      81       15      5
   ======  =======  ======  =======  ======  =======  ======  =======

The gain of 1.6468 is removed at the end, from the values ``x16`` and ``y16``
after the sixteenth iteration::

   oI = sat16((x16 * 19898 + 2^14) >>> 15)
   oQ = sat16((y16 * 19898 + 2^14) >>> 15)

The magnitude after the iterations stays below 77,000 (1.6468 times the
largest input magnitude of 46,341), well inside 20 bits.
The output word is ``cnv_*_out_iq = {oI, oQ}``.

Segment sets
============

The register file holds one shadow set in hclk for both legs. It contains
``B``, ``D0`` to ``D3`` and ``S`` of each leg and a common start sample ``N0``
(40 bits). Writing SEG_COMMIT sets the segment pending and raises a request to
clk_dsp.

The clk_dsp side evaluates the request in the first uplink period that begins
after it sees the request, with ``n_now`` the number of that period. When
``N0 >= n_now + 2`` both legs load at ``N_load = N0``. Otherwise both load at
``N_load = n_now + 2`` and the segment late event is set.

Each leg switches to the new set for its own period ``N_load``, whatever its
cycle offset, so the downlink switches four cycles after the uplink at the
same sample count. The shadow registers are stable while the set is pending,
because writes to them then get an ERROR response and change nothing, and a
second commit while pending also gets ERROR. When both legs have loaded,
pending clears and the segment loaded event is set.

A commit made while the stream is not running waits until it runs, and is
evaluated in one of the first three periods, so ``N0 >= 4`` makes its load
exact. A commit that is pending when clk_dsp is reset is cancelled (see
`Resets`_). After every start the range models have no segment until a set is
committed.

Coefficient memory
==================

Macro ``m`` (0 to ``TAPS/4 - 1``, so 0 or 1 at 8 taps) holds taps ``4m`` to
``4m + 3`` of every phase in two words. Word address ``a = 2p + j`` (``j`` = 0
or 1) holds tap ``4m + 2j`` in bits [15:0] and tap ``4m + 2j + 1`` in bits
[31:16]. The AHB address of word ``(m, a)`` is ``0x4000 + 0x800 * m + 4 * a``.

Only port 0 is used. Port 1 is tied off (``csb1`` high, ``addr1`` zero, ``clk1``
held), because its pins face away from the datapath. Each leg reads each macro
twice per period, and the downlink's reads come four cycles after the
uplink's, so the two legs never meet on a macro. The other four slots of each
macro in every period serve AHB writes and read-back. While the stream is not
running every slot is free.

An AHB coefficient access is one 32-bit word carried by a four-phase
handshake. It takes the next free slot of its macro, so it never meets a leg's
read, and each word changes atomically between two reads. A table change while
the legs run can therefore mix old and new words in the outputs from the first
written word of a phase to its last. The reference model applies each word from
the first period whose read of that word comes after the write slot.

Schedule and latency
====================

Both legs run one fixed eight-cycle schedule in their local slots, four cycles
apart. Every operation completes within one cycle or is split over slots by
design, so no path needs a multicycle exception. The interpolator has
``ceil(TAPS/8)`` multiply lanes, so at 8 taps it multiplies one tap of I and
one of Q in each cycle, in order from tap 0, and the newest tap takes the last
multiply step. Each lane forms its 16 by 16 products as two 16 by 8 products,
so a leg has four 16 by 8 multipliers.

Port 0 slots
------------

A leg reads word ``j`` of macro ``m`` in its local slot ``2 + 4m + 2j``
(mod 8), which is the slot in which the address is registered. The macro
samples it one cycle later, and the word is at the interpolator's coefficient
input three slots after the request, when multiply step ``4m + 2j`` loads its
operands. That step takes the low half of the word (tap ``4m + 2j``), and the
lane keeps the high half for the next step. In global cycles the schedule is:

.. table:: Port 0 schedule by global cycle, TAPS = 8 (request cycle)

   =====  =========  =========
   cycle  macro 0    macro 1
   =====  =========  =========
   0      dn word 1  up word 1
   1      AHB        AHB
   2      up word 0  dn word 0
   3      AHB        AHB
   4      up word 1  dn word 1
   5      AHB        AHB
   6      dn word 0  up word 0
   7      AHB        AHB
   =====  =========  =========

At 12 and 16 taps there are two lanes, and each step reads one word, in local
slot ``2 + 2m + j``. Empty macros are counted in front of macro 0 so that the
newest tap still lands in the last step. At 20 and 24 taps the third lane
reads its words on alternate steps, as the single lane does at 8 taps.

Latency
-------

The latency is counted from the cycle in which the read staging macro is given
the address of the newest (last-tap) sample to the first cycle in which
``cnv_*_out_iq`` shows the output computed from it. It must be at most 23
clk_dsp cycles and equal on both legs. The newest sample is read from staging
just before its multiply step, which is the last of the period, so no part of
the window's history adds to the count. The downlink runs the same pipeline
four cycles later, so the two legs are equal by construction.

.. table:: Latency from the newest tap's staging read to the output port

   ==============================================  ==========  ===========
   Stage                                           Cycles      Result in
                                                               local slot
   ==============================================  ==========  ===========
   Newest tap's address at the staging macro                   2
   Staging macro and its capture flop              2           4
   Multiplier operand register                     1           5
   Product register                                1           6
   Accumulation of the last step                   1           7
   Round, saturate, zero when not ok               1           0
   CORDIC rotator, pre-rotation to gain            10          2
   Output register of the leg                      1           3
   Registers between the leg and the west pins     0
   Total                                           17
   ==============================================  ==========  ===========

The window passes the newest sample through in the cycle it arrives, so it
adds no cycle. The count does not depend on ``TAPS``, because the newest tap
always takes the last multiply step. The total of 17 cycles is six under the
bound, and the leg's output register drives the west pins directly. It shows
its result in local slot 3, so ``cnv_up_out_valid`` comes in global cycle 3
and ``cnv_dn_out_valid`` in cycle 7. The output of period ``n`` therefore
leaves in local slot 3 of period ``n + 3``.

Throughput and buffer margins
=============================

Each leg moves 10 MS/s of 32-bit words each way, 40 MB/s. Both legs together
need 80 MB/s on the AXI4 write channel and 80 MB/s on the read channel, and a
64-bit channel at 75 MHz carries 600 MB/s, so each channel is 13% loaded. One
address is issued per burst of 16 positions, one every 60 clk_mem cycles per
channel on average.

Each leg keeps at most four bursts (64 positions) in flight in each
direction, so the stream keeps up as long as the memory's round trip, from
address to response, stays below 64 periods, 6.4 us.

The write staging buffer holds 256 positions, 25.6 us of one leg. One burst of
16 positions is assembled while the previous one waits, so the memory may hold
off writes for about 240 positions, 24 us, before a sample overflows. The read
staging buffer fetches up to 256 positions ahead of the window, so it rides
out a read stall of up to about 24 us in the same way. The delay must also be long
enough that the newest tap's burst has been written, acknowledged and read
back before its period, which is a few tens of positions plus the memory's
round trip.

Clocks, resets and modes
========================

Clocks
------

.. table:: Clocks

   ==========  ================  ==========  ===============  =========  ================================
   Clock       Source, edge      Period      Setup / hold     Insertion  Reaches
                                             uncertainty      cap
   ==========  ================  ==========  ===============  =========  ================================
   clk_dsp     converter, west   12.5 ns     0.35 / 0.05 ns   3.2 ns     legs, coefficient macros,
                                                                         clk_dsp side of all staging
   clk_mem     memory, east      13.333 ns   0.40 / 0.05 ns   3.2 ns     AXI4 master, clk_mem side of
                                                                         all staging
   hclk        fabric, south     25 ns       0.75 / 0.05 ns   4.0 ns     register file
   test_clk    test, south       50 ns       1.5 / 0.05 ns               every flop in shift
   ==========  ================  ==========  ===============  =========  ================================

The four clocks are mutually asynchronous. Every crossing goes through a
two-flop synchronizer (``ltem_sync``), a Gray pointer through ``ltem_sync``, or
a qualified hold-and-handshake transfer. Each crossing is bounded in the
constraints by ``set_max_delay -ignore_clock_latency`` with a hold false path.
The bits of each Gray pointer must arrive at the first synchronizer stage
within 4 ns of each other. The tree clocks are the outputs of the clock
controllers (``dsp_clk``, ``mem_clk``) and of the hclk test mux (``ahb_clk``).
The controllers' own trigger synchronizer and pulse counter run on the raw pin
clocks.

Modes
-----

.. table:: Modes

   ========  =========  =======  ===================================  ================================
   Mode      scan_mode  scan_en  Clocks at the tree roots             Timed
   ========  =========  =======  ===================================  ================================
   func      0          0        clk_dsp, clk_mem, hclk               functional paths, bounded
                                                                      crossings
   shift     1          1        test_clk on every tree, clk_dsp and  chains and scan ports at 50 ns
                                 clk_mem defined at the controllers
   capture   1          0        one launch and one capture pulse     capture paths at the functional
                                 of clk_dsp and clk_mem per trigger,  periods
                                 test_clk on the hclk tree
   ========  =========  =======  ===================================  ================================

Each controller drives its tree with the OR of two gated clocks. The fast
clock's gate is open in functional mode and for the capture window, and
test_clk's gate is open while ``scan_en`` is high in scan mode. In capture the
controller synchronizes a rising edge of ``scan_trigger`` into the raw fast
clock and opens the fast gate for exactly two cycles, a launch and a capture.
Each gate is an integrated clock gate that latches its enable while its own
clock is low. ``scan_en`` may change in the high phase of test_clk, and the
latch keeps such a change from cutting a pulse short, so no runt pulse reaches
the tree. The hclk tree selects test_clk whenever ``scan_mode`` is high.

Scan is full scan with eight chains balanced within 5%, stitched by placement
with lockup latches where a chain changes tree. No chain ends on the first
stage of a synchronizer. In both test modes the reset synchronizers pass their
pins through, so the reset pins drive the flops directly. Clock gates
are integrated gating cells with their test enable on ``scan_en``.

Resets
------

Each domain has its own active-low reset. ``rst_dsp_n`` and ``rst_mem_n``
assert asynchronously and are released through a synchronizer in their own
domain. ``hresetn`` is released synchronously to hclk by the fabric, so the
AHB-facing logic takes it directly and can accept a transfer in the first cycle
after it ends. A reset of one domain alone has these effects:

.. table:: A reset of one domain alone

   ==========  ============================  ===============================================
   Reset       In its own domain             Seen by the others
   ==========  ============================  ===============================================
   rst_dsp_n   legs, window, range, noise,   clk_mem sees ``dsp_up`` fall and drains (below).
               sequencer, coefficient        hclk sees STATUS[2], ends coefficient accesses
               schedule, clk_dsp side of     with ERROR (a waiting one with OKAY when clk_dsp
               staging. Outputs go to zero   had completed it) and cancels a pending commit.
               at once.                      The coefficient table in the macros and the last
                                             read word (``coef_rdata``) are kept.
   rst_mem_n   AXI4 master, clk_mem side of  clk_dsp sees ``mem_ready`` fall and clears its
               staging. The AXI4 outputs     stream state. hclk sees STATUS[3].
               go idle at once (this is the
               memory side's ARESETn).
   hresetn     register file to its reset    ``CONTROL.run`` is 0, so the stream stops and
               values, EVENTS cleared.       clears in both other domains.
   ==========  ============================  ===============================================

A stream restarts only when both fast domains are out of reset and
``CONTROL.run`` is set. What each reset does at the ports and to AHB accesses
is given in the LTEM interface document, section Where requests meet.

Stream start and stop
---------------------

``CONTROL.run`` is synchronized into clk_dsp and clk_mem. The stream is
started by a level handshake between ``ltem_sequencer`` (clk_dsp) and the
clk_mem stream control. ``dsp_up`` is a clk_dsp level and ``mem_ready`` a
clk_mem level, each seen by the other side through ``ltem_sync``.

#. After its own reset, and after every stop, each side waits until it sees
   the other's level at 0 before it raises its own.
#. The clk_dsp side raises ``dsp_up`` when ``run`` is set. It keeps ``dsp_up``
   low for eight cycles after every fall, so the clk_mem side sees every stop.
#. The clk_mem side raises ``mem_ready`` when it sees ``dsp_up`` at 1, is out
   of reset, has finished every AXI4 transaction of the old stream, has
   cleared its pointers and has waited 16 idle cycles. It never raises
   ``mem_ready`` on a ``dsp_up`` that it has not seen low since its own reset
   or its last stop on ``run``.
#. The stream runs (``running`` in clk_dsp) while ``dsp_up``, the synchronized
   ``mem_ready`` and ``run`` are all 1. Period 0 starts in the first cycle of
   ``running``.

A ``dsp_up`` that has stayed high across a reset of clk_mem or a stop on
``run`` may be an old one, because ``run`` reaches the two sides through
separate synchronizers and clk_dsp may be stopped. The clk_mem side marks this
with ``mem_waiting``, which ``rst_mem_n`` and a stop on ``run`` set and a
``dsp_up`` sampled low clears, and its synchronizer of ``dsp_up`` resets to 1.
``mem_waiting`` crosses to clk_dsp through a synchronizer that also resets to
1. While clk_dsp sees it high and the stream is not running, it treats ``run``
as low, so ``dsp_up`` falls at once and rises again only after clk_mem has seen
it low. A ``rst_mem_n``, ``hresetn`` or write of ``CONTROL.run`` while clk_dsp
is stopped therefore starts no AXI4 request. When the clock returns, clk_dsp
sees ``mem_ready`` low and stops, both sides pass through the handshake, and
the stream restarts from position 0.

When ``run``, ``dsp_up`` or ``mem_ready`` falls, the stream stops, and every
stream state in both domains clears: staging pointers, ring positions, window,
range model, noise state and sample counters. If ``mem_ready`` has not
followed ``dsp_up`` within 127 cycles, the clk_dsp side drops ``dsp_up`` and
raises it again, so a clk_mem reset that outlasts the eight-cycle low still
ends in a start.

On a stop the clk_mem side drains before it clears. It issues no new AW or AR,
completes the remaining W beats of every write burst whose address it has
presented with ``WSTRB = 0``, waits for every outstanding B and R (the R data
is discarded), and then clears its pointers. WVALID never drops within a burst.

Restart latency
---------------

After a reset of clk_dsp, clk_mem or both, the stream restarts by itself while
``CONTROL.run`` is 1. The restart latency is counted from the rising edge of the
reset pin that ends the last reset to the first ``cnv_up_out_valid`` pulse of
the new stream, which carries the output of period 0, and to the first
``m_axi_awvalid``. The figures below come from the bench run
``test=reset_short`` with seed 1, and from the same run with seeds 1 to 80,
which give the ranges. Every pulse in it lasts 50 ns, the shortest that the
LTEM interface document allows (section Clocks, resets and test ports), and
after each restart 700 periods of the workload case are compared with the
reference model. A second pulse asserted N clk_mem cycles after an edge is
asserted 0 to 12 ns after the N-th rising clk_mem edge that follows it.

.. table:: Restart latency in clk_dsp cycles (clk_mem cycles), from the end of the last reset (run test=reset_short)

   ====  ==============================================  ============  ============  ==============
   Case  Resets, by their edges                          First output  First output  First AWVALID,
                                                         pulse,        pulse, seeds  seeds 1 to 80
                                                         seed 1        1 to 80
   ====  ==============================================  ============  ============  ==============
   1     rst_mem_n alone, AXI4 busy                      51 (47)       50 to 52      201 to 204
                                                                       (47 to 48)    (189 to 190)
   2     rst_mem_n and rst_dsp_n asserted and released   51 (48)       50 to 52      201 to 203
         together                                                      (47 to 48)    (189 to 190)
   3     rst_dsp_n alone, then rst_mem_n asserted 0 or   51 (48)       50 to 52      201 to 204
         6 clk_mem cycles after the last AXI4 response                 (47 to 48)    (189 to 190)
         of the drain
   4     rst_mem_n and rst_dsp_n asserted together,      50 (46)       49 to 51      200 to 202
         rst_dsp_n released 1 clk_mem cycle after                      (46 to 47)    (188 to 189)
         rst_mem_n
   5     rst_mem_n, then rst_dsp_n asserted 1 clk_mem    45 (42)       45 to 47      196 to 198
         cycle after rst_mem_n ends                                    (42 to 44)    (184 to 186)
   6     rst_mem_n, then rst_dsp_n asserted 7 or 13      44 (41),      43 to 44      194 to 196
         clk_mem cycles after rst_mem_n ends             43 (40)       (39 to 42)    (181 to 184)
   7     rst_dsp_n alone, with AXI4 idle                 49 (45)       47 to 49      198 to 201
                                                                       (44 to 46)    (186 to 188)
   8     rst_dsp_n alone, with AXI4 transactions         63 (59)       48 to 78      199 to 229
         outstanding                                                   (45 to 73)    (187 to 215)
   ====  ==============================================  ============  ============  ==============

After ``rst_mem_n`` the clk_mem side leaves its reset synchronizer in two
cycles. Its reset has set ``mem_waiting``, so it leaves its wait for ``dsp_up``
low in the next cycle and then waits its 16 idle cycles, and ``mem_ready``
rises in about the 20th clk_mem cycle. The handshake of ``mem_waiting`` fits
inside that wait. clk_dsp drops ``dsp_up`` when it sees ``mem_ready`` low while
running, or ``mem_waiting`` high while not. clk_mem then sees ``dsp_up`` low
and clears ``mem_waiting``, and clk_dsp raises ``dsp_up`` again once it sees
that. The idle wait therefore sets cases 1 to 4, and none of them waits for
the 127-cycle retry. clk_dsp takes three cycles to synchronize ``mem_ready``
and start, and the rest is the fixed pipeline from the start of period 0 to its
output pulse.

After ``rst_dsp_n`` the clk_dsp side leaves its synchronizer in two cycles and
holds ``dsp_up`` low for eight more. The clk_mem side's idle wait starts when
its own reset ends, or, after a lone ``rst_dsp_n``, once it has seen ``dsp_up``
fall and has drained. The restart is shortest when that wait has ended before
``dsp_up`` rises again, as in case 6. In cases 5 and 7 the wait ends later and
the restart follows its end. A lone 50 ns ``rst_dsp_n`` (case 7) ends well
before the wait that its start began. In case 8 the drain comes first, so the
latency grows with the memory's response time. The bench memory answers in 2
to 24 cycles. The bench fails a restart outside 50 to 52 clk_dsp cycles in
cases 1 to 3, 49 to 51 in case 4, 43 to 47 in cases 5 and 6, and 47 to 49 in
case 7.

The first AWVALID depends on the converter. With one sample every eight
cycles from the first output pulse, as the bench gives, it follows that pulse
by 151 or 152 clk_dsp cycles, the time to collect the 16 positions of the first
burst and pass them to the AXI4 master.

Floorplan
=========

Macros and pins
---------------

.. table:: Macro sizes (from the LEF)

   =================================  ==================  =====  ===========
   Macro                              Size (um)           Count  Area (mm2)
   =================================  ==================  =====  ===========
   sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.54      2      0.569
   sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.5      4      0.763
   Total                                                         1.332
   =================================  ==================  =====  ===========

The macros block met1 to met4, and signals route only on met1 to met4, so
nothing routes over a macro and every used pin needs a path to a channel. The
pins are not grouped by port:

.. table:: Pin faces, unmirrored

   ======  ======================================  ===========================================
   Port    Bottom face (met4)                      Sides (met3)
   ======  ======================================  ===========================================
   0       din0, dout0, wmask0, addr0 low bits,    addr0 upper bits, csb0, web0 on the lower
           clk0 on the 32x256 macro                west side, clk0 there on the 32x512 macro
   1       two to four addr1 bits near the east    addr1 bits and csb1 on the east side
           end
   ======  ======================================  ===========================================

Port 1 also has ``dout1``, ``clk1`` and one or two ``addr1`` bits on the top
face. A coefficient macro, which uses port 0 alone, therefore needs its bottom
face and lower west side. A staging macro needs both faces and its east side,
and its bottom-east corner carries pins of both clock domains.

Outline and regions
-------------------

The outline is a 5:4 rectangle. It is sized at 45% starting utilization, where
utilization is the standard-cell area entering placement (scan flops, clock
gates and tap cells included) over the core area less the macro footprints.
Tap cells are inserted after the outline is set, one 0.46 um cell every 28 um
of row, so their share of the free area (1.6%) is taken off the target::

   core area = macro area + cell area / (0.45 - 0.016)
   die       = core + at least 15 um on every side, width = 1.25 * height

Scan adds 11 to 13% of cell area, so the cell area is taken from the
scan-inserted netlist, never from the first synthesis.

We place two macro rows with a datapath band between them. Each row holds half
of the coefficient macros at its west end, then its leg's write staging macro
and read staging macro. Every macro faces the band with the port that the band
logic uses:

.. table:: Regions

   ==============================  ===========================================================
   Region                          Contents
   ==============================  ===========================================================
   North row                       u_coef_ram[0] unmirrored, flush with the north edge and one
                                   strap pitch (27.6 um) in from the west edge, port 0 facing
                                   the band. u_up_write_ram and u_up_read_ram mirrored so that
                                   dout1 faces the band, their tops at least 60 um below the
                                   north edge to leave their port 0 pins a channel.
   Middle band, about 486 um       The datapath, with the converter registers in the west and
                                   the uplink and downlink lanes between the coefficient
                                   faces. The AXI4 master in the east, and the register file.
   South row                       u_coef_ram[1] mirrored so that port 0 faces the band.
                                   u_dn_write_ram and u_dn_read_ram unmirrored, dout1 facing
                                   the band.
   South channel, at least 80 um   Port 0 wiring of the south staging macros and the south
                                   pins, with their drivers. Placement is held to 20% here.
   ==============================  ===========================================================

A coefficient macro needs 60 um beside it for its side pins. The two staging
macros of a row face each other with clk_mem pins only (the port 1 address of
the write macro and port 0 of the read macro), so 40 um is enough between them.
That gap holds 86 met2 and 43 met4 tracks. The read macro's port 1 side pins
need another 40 um at the east edge. Left edges sit on the 27.6 um met4 strap
grid, so every macro sees the straps alike, and each left edge is rounded up to
that grid. A row is laid out across the core as follows:

.. table:: Macro row across the core

   ==========================  ==========  ========
   Part                        Width (um)  Least
   ==========================  ==========  ========
   West edge                   27.60       27.60
   Coefficient macro           683.10
   Gap                         62.10       60
   Write staging macro         479.78
   Gap                         44.62       40
   Read staging macro          479.78
   East edge                   47.38       40
   Core width                  1,824.36    1,810.26
   ==========================  ==========  ========

Note that the row takes almost the whole core width, so a larger tap count
needs a new row plan.

From the south, the core height of 1,452.48 um is made up of the channel
(83.78 um up to the staging macros), the south row (418.20 um up to the top of
its coefficient macro), the band (485.70 um) and the north row (464.80 um from
the bottom of its staging macros). The north coefficient macro stands 5.20 um
below the core edge and the north staging macros 67.30 um. Top edges sit
0.8 um above a multiple of 6.9 um. Rows beside macros are at least 14 um tall
or left empty. The rows are cut across every gap of a macro row, from the
core edge to the first macro, between the macros and from the last macro to
the core edge, so the gaps hold no cell and carry wiring alone. Repair buffers
left in the gaps drew routes that detoured by up to 0.5 pF (run 12), and with
the rows cut the global route has no overflow (run 13). The unused port 1 pins of the coefficient macros are tied
off, so the north row keeps a routing margin to the die edge.

The block pins are placed by interface:

.. table:: Pin placement

   ======  =====  ===============================================  ==============================
   Edge    Layer  Ports, in order                                  Span
   ======  =====  ===============================================  ==============================
   West    met3   cnv_up_*, clk_dsp, cnv_dn_*, north to south      between the coefficient macros
   East    met3   AR and R, clk_mem, AW, W and B, north to south   between the read staging macros
   South   met2   rst_dsp_n, scan_*, test_clk, hclk, hresetn,      whole edge
                  s_ahb_*, irq, rst_mem_n, west to east
   ======  =====  ===============================================  ==============================

Region budget
-------------

Routes from the south channel and from the strip above the north staging
macros reach the band only through the gaps beside the macros, because the
SRAMs block met1, met2 and most of met4. These two outer strips are therefore
kept for the pin wiring and the staging macros' port 0 nets, and the band takes
the rest of the logic. During global placement a partial blockage of 20% lies
over each outer strip. It is removed before legalization, which would treat
it as a full blockage. The band is budgeted at no more than 64% placed density
and the south channel at no more than 25%. Placed density is the cell area in
a region over the region's area less the macro footprints. The figures below
come from the placement of run 11 (``make place``) and are printed by the
floorplan check (``scripts/check_floorplan.tcl``).

.. table:: Area and region budget, run 11

   ===========================================  ==============================================
   Figure                                       Value
   ===========================================  ==============================================
   Macro area                                   1,331,927 um2
   Core, rounded to whole rows and sites        1,824.36 x 1,452.48 um (2,649,846 um2)
   Die                                          1,855.00 x 1,484.00 um
   Utilization entering placement, taps in      44.9% (591,335 um2 of cells)
   Band, y 518.3 to 1,004.0 um, no macro        1,824.36 x 485.70 um (0.886 mm2)
   Band placed density                          62.0%
   South channel, below y 100.1 um              1,824.36 x 83.78 um (0.153 mm2)
   South channel placed density                 11.7%
   Placed cells in all, after resizing          624,815 um2 (47.4% of the free core)
   ===========================================  ==============================================

A placement with the outer strips open (run 5) left the band at 56.4% and the
channel at 41.7%, and its global route overflowed 26,421 times over the south
macro row. With the blockages the same routing settings gave 3,105 overflows
after three iterations, mostly at the mouths of the west and east gaps.

Power grid
----------

The grid uses met1 rails, met4 and met5 straps, and met4 to met5 connections
over every macro. It is fed at its met5 block pins. Static drop must stay within
2.5% per rail with 5 mW added for each macro. In a hierarchy this limit would
be shared between the levels, because their drops add. The block is flat, so
it takes the whole 2.5%.

Clock trees
===========

Insertion is measured from the clock pin, through the controller, to every
flop and macro clock pin, in every mode, against the caps in the clocks table.
Skew must stay within 0.6 ns in each domain of each mode, test_clk included.

The clk_dsp tree reaches all six macros from the west pin through its
controller, so it is the longest. We budget it stage by stage at the slow
corner with 5% derate:

.. table:: clk_dsp insertion budget, ss corner

   ===========================================  ========
   Stage                                        ns
   ===========================================  ========
   Pin to the controller at the tree root       0.5
   Through the controller                       1.0
   Tree to the leaf clock gates                 1.0
   Through the leaf clock gates                 0.5
   Margin                                       0.2
   Total against the cap                        3.2
   ===========================================  ========

A trial tree on the first placement checks this budget before the RTL is
frozen, and where it fails a gate level is removed. clk_mem is rooted in the
east, where its pin and all its sinks are, so its tree is shorter.

In shift and capture test_clk reaches flops through all three trees, so
test_clk is one domain spread over them. An hclk tree of about 1.5 ns against
a clk_dsp tree near 2.9 ns would give 1.4 ns of skew. Every tree is therefore
built to one common insertion target near 2.9 ns at the slow corner, in every
mode. A spread of 0.3 ns either side of the target stays inside both the
clk_dsp cap and the skew limit. Hold repair at the fast corner adds data
path delay, never clock delay.

Model checking
==============

Three Murphi models check the memory-side protocol at the smallest size at
which requests collide. ``make model`` runs them on two threads, each cut off
at five minutes. The table below is from such a run, and none of the models
found a counterexample.

``model/ring_order.m`` follows the bursts of both legs through the shared AXI4
master and a memory that answers the two IDs in any order. Each ring is four
bursts long, a burst keeps only its first and last beat, and each leg has at
most two bursts outstanding in each direction. It checks that W beats follow
their AW in order, that every B follows its burst's last W beat, that R beats
come in order with the data of their own burst, that no burst is read ahead of
its write response, and that acknowledged bursts stay intact until read. It
leaves out the staging buffers, error responses, the drain after a reset and
the reader's skip.

The model holds back a ring write until the read of the burst that last used
its slot has completed. The design has no such interlock, and with the guard
taken out the model fails on a write that overtakes a read of the same slot.
In the design the ring length rule of section `Ring buffer`_ takes its place.

``model/staging_write.m`` follows the write staging pointers cycle by cycle,
with four slots, Gray pointers over eight values, and synchronizers that may
deliver any older value up to three positions behind. It checks that no stored
sample is overwritten before clk_mem reads it, and that every ring position
gets its own sample's word unless that sample was lost. The model holds
``W_exposed`` to at most 511 (one less than the Gray range) ahead of
``R_sync``, as the design does.

``model/staging_read.m`` follows the read staging pointers with four slots,
two words in flight, a two-position window and forward jumps of up to six
positions. It checks that the window never marks a word ok unless the slot
holds that position, including across a skip. Like the design, it keeps
``U`` less than 256 ahead of ``A`` and drops a word that returns for a skipped
position. Backward jumps, error responses and restarts are left out, and read
latency is bounded at a quarter of the position range.

.. table:: Model-checking results

   ========================  ==========  ==========  ==========
   Model                     States      Result      Time (s)
   ========================  ==========  ==========  ==========
   model/ring_order.m        8,173,351   no error    160
   model/staging_write.m     1,327,424   no error    5
   model/staging_read.m      1,150,016   no error    10
   ========================  ==========  ==========  ==========
