Skarn-FSYNC specification
=========================

Skarn-FSYNC finds the start of each pilot-on DVB-S2X physical-layer frame in
a symbol stream whose carrier may be off by up to a quarter of the symbol
rate. It decodes the frame's 8-bit PLS code, passes the symbols on with the
frame start tagged, and gives the carrier loop a seed: the frequency bin, the
complex SOF correlation and the PLS code. It runs on one 80 MHz symbol clock
(``clk_sym``) with a 50 MHz report clock (``clk_rpt``) for the control
processor, in sky130hd with eight 512x32 SRAMs. The block is one flat level
named ``fsync``. It is built and signed off in two configurations of the same
RTL, which differ only in the transform rate: ``fsync`` at 8 Msym/s and
``fsync_fast`` at 16 Msym/s.

Ports, registers, the configuration packet and the report word are given in
the interface description. This document gives the detection method, the
arithmetic to the bit, the pipeline and its latency, the memories, the
floorplan and the clocking. The reference model in ``model/`` implements the
arithmetic below exactly, and the testbench compares every output beat with
it.

Frame geometry
--------------

A frame starts with a 90-symbol PL header: the 26-symbol SOF and the 64-symbol
PLS code, both pi/2-BPSK. As release 1.3 reads the standard, the PLS symbols
of codes 128 to 255 are turned by a further +90 degrees against the SOF (see
`Header decoder`_ and `Open items`_). Slots of 90 symbols follow, with a
36-symbol pilot block after every 16 slots. The pilots and the payload are
scrambled by the PL scrambler, whose index ``i`` counts from 0 at the first
symbol after the header (ETSI EN 302 307-1, clause 5.5.4).

.. table:: Windows correlated for one lag

   ======  ========================  ======  =========
   Window  Symbols from frame start  Length  Pair sums
   ======  ========================  ======  =========
   SOF     0 to 25                   26      13
   P1      1530 to 1565              36      18
   P2      3006 to 3041              36      18
   P3      4482 to 4517              36      18
   P4      5958 to 5993              36      18
   ======  ========================  ======  =========

Pilot block ``p`` (1 to 4) starts at symbol ``90 + 1440 p + 36 (p - 1)`` and
its symbol ``k`` has scrambler index ``1440 p + 36 (p - 1) + k``. A frame of
``S`` slots has ``floor((S - 1) / 16)`` pilot blocks, so only frames of 65
slots or more carry four of them and are detected. Normal frames of every
modulation qualify, as do short frames of QPSK (90 slots). Short frames of
8PSK (60 slots) and above are out of scope.

Detection
---------

For a candidate frame start (a lag ``L``) the five windows are correlated
against their known symbols. Every known symbol lies on a diagonal, so it can
be written as ``c = exp(j pi/4) j^a`` with a two-bit rotation ``a``. We
multiply each received symbol by ``j^-a``, which is a swap and negation of I
and Q. This equals the product with the true conjugate ``conj(c)``, turned by
a common 45 degrees, so bin magnitudes are unaffected. The seed removes the
45 degrees (see `Header decoder`_).

A carrier offset of a quarter cycle per symbol turns the phase by 6.5 turns
across the SOF alone, so each window is first reduced to sums of adjacent
symbol pairs. The pair sums form a sequence at half the symbol rate, and a
16-point DFT of it gives 16 bins spaced 1/32 cycle per symbol, which cover the
range of plus and minus 0.25. A pilot window has 18 pair sums, and the last
two are added onto the first two before the transform. This is exact at the
16 bin frequencies. The SOF has 13 pair sums and three zeros.

Each bin's squared magnitude is summed over the five windows, and the largest
bin gives the lag's metric. A peak search over lags picks the frame start.
The header decoder then refines the frequency, derotates the SOF and PLS
symbols of that lag, forms the seed and decodes the PLS code.

Rotations
~~~~~~~~~

Rotation ``a`` maps a received symbol ``(I, Q)`` to ``u`` as follows. The
result is 9 bits signed, because -128 negates to 128.

.. table:: Removal of a known symbol

   ===  ================  =========
   a    u = r j^-a        (uI, uQ)
   ===  ================  =========
   0    r                 (I, Q)
   1    r times -j        (Q, -I)
   2    r times -1        (-I, -Q)
   3    r times j         (-Q, I)
   ===  ================  =========

The SOF is ``0x18D2E82``, sent most significant bit first. SOF symbol ``k``
carries bit ``b(k)`` and has ``a = 2 b(k) + (k mod 2)`` (modulo 4). A PLS
symbol ``k`` (26 to 89) is removed with ``a = k mod 2``, and its data bit
stays in the sign. A turned PLS symbol is the same point multiplied by
``j``, so after this removal its data bit is in the quadrature component.
Pilot symbol ``k`` of block ``p`` has ``a = R_n(i)``, the PL scrambler's
value at its index ``i``.

PL scrambler
~~~~~~~~~~~~

The scrambler is the Gold code of the standard. The sequence ``x`` has
``x(i+18) = x(i+7) + x(i)`` (modulo 2), starting from ``x(0) = 1`` and
``x(1..17) = 0``. The sequence ``y`` has
``y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)``, starting from all ones. For
code index ``n``:

* ``z_n(i) = x((i + n) mod 262143) + y(i)`` (modulo 2)
* ``R_n(i) = 2 z_n((i + 131072) mod 262143) + z_n(i)``

The configuration parser holds ``x`` advanced by ``n`` and by
``n + 131072``, and ``y`` and ``y`` advanced by 131072, as four 18-bit
registers. It reaches ``x`` advanced by ``n`` with a jump of 512 steps per
cycle and single steps after that (at most 1,023 cycles), then steps all four
through the 5,904 indices up to the end of the fourth pilot block, and stores
the 144 values of ``R`` of the four pilot blocks into a shadow table.

Pair sums and folding
~~~~~~~~~~~~~~~~~~~~~

For window symbols ``u(k)``, the pair sums are ``s(m) = u(2m) + u(2m+1)``
(10 bits signed). The transform input ``x(m)``, m = 0 to 15, is 11 bits
signed:

* SOF: ``x(m) = s(m)`` for m up to 12, and 0 for 13 to 15.
* Pilot windows: ``x(0) = s(0) + s(16)``, ``x(1) = s(1) + s(17)``, and
  ``x(m) = s(m)`` for 2 to 15.

Transform
~~~~~~~~~

The transform computes ``X(b) = sum of x(m) W^(b m)`` with
``W = exp(-j 2 pi / 16)``, as two radix-4 stages with a twiddle multiplication
between them. With ``m = 4 m1 + m2`` and ``b = b1 + 4 b2`` (all of m1, m2, b1
and b2 from 0 to 3), and ``(-j)^n`` meaning a swap and negation:

1. ``Y(m2, b1) = sum over m1 of x(4 m1 + m2) (-j)^(m1 b1)``, 13 bits signed.
2. ``Z(m2, b1) = Y(m2, b1) W^e`` with ``e = m2 b1``, 13 bits signed.
3. ``X(b1 + 4 b2) = sum over m2 of Z(m2, b1) (-j)^(m2 b2)``, 15 bits signed.

For ``e = 0`` the twiddle passes ``Y`` unchanged, and for ``e = 4`` it is
``(YQ, -YI)``. The other exponents use constants ``(c, s)`` in units of
1/1024, and the products are floored:

* ``ZI = (YI c + YQ s) >>> 10``
* ``ZQ = (YQ c - YI s) >>> 10``

.. table:: Twiddle constants

   ===  =====  =====
   e    c      s
   ===  =====  =====
   1    946    392
   2    724    724
   3    392    946
   6    -724   724
   9    -946   -392
   ===  =====  =====

Here ``>>>`` is an arithmetic shift right, so every rounding in this
document rounds towards minus infinity.

Bins and metric
~~~~~~~~~~~~~~~

The squarers take the transform outputs rounded to 12 bits,
``XS = X >>> 3``. The magnitude of bin ``b`` for one window is
``M(b) = (XSI^2 + XSQ^2) >> 5`` (17 bits unsigned). Each bin accumulates
``M(b)`` over the five windows of a lag into a 20-bit sum ``A(b)``, which
cannot overflow. The lag's metric is the largest ``A(b)``, and its bin is the
lowest ``b`` that reaches it. Bin ``b`` stands for the frequency ``b/32``
cycle per symbol, with ``b`` from 8 to 15 read as ``b - 16``.

The widths were chosen with the model. A clean frame with symbols at 64
per component and no offset gives a pilot bin of 2,304 per component before
rounding, a window magnitude of 5,184 (2,704 for the SOF) and a metric of
23,440. Random data gives about 144 a pilot window and bin. No width
overflows, even with every input at -128: the largest values are 5,611 for
``X``, 20,592 for ``M`` and 93,008 for the metric.

The metric of a clean frame is lowest half-way between two bins, and lowest
of all half-way between bin 7 and bin 8, at plus and minus 7.5/32 (0.234)
cycle per symbol. Two losses add up there. First, a pilot window's 18 pair
sums span 36 symbols, while bins 1/32 cycle per symbol apart suit a span of
32. Half a bin off, the phase runs through 0.56 of a turn across the
window, and the pair sums add up to only 0.56 of their full sum (-5.1 dB).
The SOF's 13 pair sums lose 2.5 dB. The fold is not to blame, because at any
bin it gives exactly the sum of all 18 pair sums at that bin's frequency.
Second, a pair sum passes a tone at ``f`` with the gain ``|cos(pi f)|``,
which costs 2.6 dB at 0.234 and 3 dB at 0.25.

.. table:: Clean-frame metric at the half-way points, symbols at 64 per component

   ===============  ======  ===============  ======
   Offset (bins)    Metric  Offset (bins)    Metric
   ===============  ======  ===============  ======
   0.5              7,935   4.5              6,493
   1.5              7,780   5.5              5,850
   2.5              7,480   6.5              5,133
   3.5              7,045   7.5              4,324
   ===============  ======  ===============  ======

Each value is the lower of the two signs and the lowest over eight carrier
phases, and at 7.5 bins over 1,024 phases.

A lag opens a candidate when its metric reaches the threshold, which is 4,000
after a reset. We chose it from two distributions measured with the model at
the level above:

* the lowest clean-frame metric over the whole range, 4,324 at plus and
  minus 7.5/32,
* the metric of random QPSK data, which reached 3,500 in 14 lags of 10^7
  and 4,000 in one (largest 4,155).

The two lie less than 0.2 dB apart, so no threshold separates them with a
margin. A threshold of 4,000 detects every clean frame between -0.25 and
+0.25 with 0.34 dB of level to spare, at the cost of about one false tag in
10^7 symbols of data. The earlier value of 5,000 gave no false tag in 10^7
lags, but it missed clean frames at 0.234 and 0.235 cycle per symbol on
either side, and found only 8% of frames at 7.5/32 at 10 dB Es/N0,
against 98.8% now.

Because every metric scales with the input power, the threshold must follow
the power that the block sees. Payload with noise at 6 dB Es/N0 has 1.25
times the power of the symbols alone and gave 82 tags in 10^7 lags at 4,000,
and none at 5,000. The control processor sets the threshold in each
configuration packet, and can raise it where false tags cost more than
missed frames at the ends of the range.

Peak search
~~~~~~~~~~~

A lag is evaluated once the line holds its 5,994 symbols. The peak search
keeps at most one open candidate:

1. A lag whose metric is at least the threshold opens a candidate when there
   is none, and the header decoder starts on it.
2. While a candidate for lag ``L`` is open, lags ``L+1`` to ``L+120`` can
   replace it with a strictly larger metric, whatever the lag's own
   threshold. The decoder then restarts on the new lag, and the count of 120
   starts again from it. A tie keeps the earlier lag.
3. After lag ``L+120`` has been evaluated, the candidate is closed. Its seed
   and metric are frozen with the lag's sequence number, and the next lag can
   open a new candidate.

A closed candidate's symbol leaves the line eight lags after it was closed
(see `Latency`_), and it carries ``out_sof`` with the frozen seed. So the
tags depend only on the symbols, never on output back-pressure. Two frame
starts closer than 121 lags give one tag, on the larger.

Header decoder
~~~~~~~~~~~~~~

The decoder reads the 90 header symbols ``r(0..89)`` of the winning lag from
segment D and works in three passes. Its inputs are those symbols, the
winning bin ``b`` (read as -8 to 7) and the lag's ``pls_unturned`` (see
`Configuration`_). The decoder takes ``pls_unturned`` at its start and holds
it for the whole decode, and a restart on a better lag takes the new lag's
bit.

Derotation uses an 8-bit phase ``t`` (256 steps a turn) and a table of
``COS(t) = round(127 cos(2 pi t / 256))`` and
``SIN(t) = round(127 sin(2 pi t / 256))``, rounded half away from zero.
Derotating ``u`` by ``t`` gives 10 bits signed:

* ``vI = (uI COS(t) + uQ SIN(t)) >>> 7``
* ``vQ = (uQ COS(t) - uI SIN(t)) >>> 7``

Coarse pass. SOF symbols are removed with their rotations and derotated at
``t(k) = (8 b k) mod 256``. The two halves ``C1`` (k = 0 to 12) and ``C2``
(k = 13 to 25) are summed. For ``b = -8`` both ends of the range are tried,
``b = -8`` and ``b = +8``, and the one with the larger
``|C1 + C2|^2`` is kept. A tie keeps -8. The kept value is the seed bin
``B``, from -8 to 8.

Residual frequency. ``D = C2 conj(C1)`` is formed in full precision, and
``x0 = DI >>> 8`` and ``y0 = DQ >>> 8`` (16 bits signed). A 14-step CORDIC in vectoring mode
finds its angle ``z`` in units of 1/65536 turn:

1. If ``x0 < 0``, start from ``(-x0, -y0)`` with ``z = -32768``. Otherwise
   start from ``(x0, y0)`` with ``z = 0``.
2. For ``i`` from 0 to 13: if ``y >= 0``, then ``x += y >>> i``,
   ``y -= x >>> i`` and ``z += ATAN(i)``. Otherwise ``x -= y >>> i``,
   ``y += x >>> i`` and ``z -= ATAN(i)``. Both updates use the old ``x`` and
   ``y``, which fit 17 bits, and ``z`` wraps as a signed 16-bit value.
3. ``ATAN`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3
   and 1.

The residual is ``fr = (z 5041) >>> 16``, the angle over 13 symbols, and the
refined frequency is ``F = 2048 B + fr`` in units of 1/65536 cycle per
symbol.

Fine pass. All 90 symbols are derotated at ``t(k) = ((F k) mod 65536) >> 8``.
The SOF correlation is ``C = sum of v(k)`` over the SOF (k = 0 to 25). Each
PLS symbol gives a soft value
``soft(k) = (vI(k) CI + vQ(k) CQ) >>> 10`` (13 bits signed).

Turn pass. The symbols 26 to 89 are read again. With ``pls_unturned = 0``
they are derotated a quarter turn further than in the fine pass, at
``t'(k) = (t(k) + 64) mod 256``, which gives ``v'(k)``, and each gives the
soft value in quadrature to ``C``,
``soft'(k) = (v'I(k) CI + v'Q(k) CQ) >>> 10`` (13 bits signed). With
``pls_unturned = 1`` they are derotated at ``t(k)`` and give ``soft(k)`` once
more. The turn pass runs at both settings, so the decode takes the same time
at both. It leaves ``C``, and so the seed, unchanged.

Since ``COS(t + 64) = -SIN(t)`` and ``SIN(t + 64) = COS(t)``, ``v'I(k)``
equals ``vQ(k)`` and ``v'Q(k)`` is ``-vI(k)`` or ``-vI(k) - 1``, by the
rounding of the shift. So ``soft'`` is ``Im(v conj C)``, the soft value in
quadrature, to within the rounding. A turned symbol gives ``j v(k)``, where
``v(k)`` is what the same symbol gives unturned, and the further quarter turn
brings it back in phase with ``C``, so ``soft'`` carries the bit with the sign
that ``soft`` has for an unturned symbol. We take the quarter turn in the
derotator's quadrant, where the phase register of the pass starts at
``26 F + 16384``, rather than in the shared multipliers: the multipliers then
form the same products in every pass, and the change to the routed block is
much smaller (see the design review).

Seed. ``seed_corr = C (1 - j)``, that is ``seed_corr_i = CI + CQ`` and
``seed_corr_q = CQ - CI``. This is the SOF correlation with the true
conjugates of the known symbols, scaled by the square root of 2, and its phase
is the carrier phase at the first SOF symbol, the one tagged with
``out_sof``. ``seed_bin`` is ``B``.

PLS decoding. The 8-bit PLS code ``P = p7 ... p0`` is sent as 64 bits ``y``
(DVB-S2X, ETSI EN 302 307-2, clause 5.5.2): the 32-bit word
``g = p7 G7 + p6 G6 + ... + p1 G1`` (modulo 2) with
``G7 = 0x90AC2DDD``, ``G6 = 0x55555555``, ``G5 = 0x33333333``,
``G4 = 0x0F0F0F0F``, ``G3 = 0x00FF00FF``, ``G2 = 0x0000FFFF`` and
``G1 = 0xFFFFFFFF`` gives ``y(2i) = g(i)`` and ``y(2i+1) = g(i) + p0``, where
``g(i)`` is bit ``31 - i``. The sent bits are ``y`` plus the header
scrambling word ``0x719D83C953422DFA``, most significant bit first. Codes 0
to 127 are those of DVB-S2, and codes 128 and up are the DVB-S2X MODCODs.
The SOF and the PLS symbols of codes 0 to 127 keep the pi/2-BPSK mapping of
DVB-S2 (see `Rotations`_). The PLS symbols of codes 128 to 255 are those
points multiplied by ``j``. At an even position, counted from the first SOF
symbol, a scrambled 0 is then sent as ``(-1 + j)/sqrt(2)`` and a 1 as
``(1 - j)/sqrt(2)``, and at an odd position as ``(-1 - j)/sqrt(2)`` and
``(1 + j)/sqrt(2)``.

The decoder descrambles the soft values into ``q(m)``, negated where the
scrambling bit is 1. For the hypotheses with ``p7 = 0``, ``q(m)`` is taken
from ``soft(26 + m)``. For those with ``p7 = 1`` it is taken from
``soft'(26 + m)`` when ``pls_unturned = 0`` and from ``soft(26 + m)`` when
``pls_unturned = 1``. For each hypothesis of ``(p7, p0)``, in the order
(0,0), (0,1), (1,0), (1,1):

1. ``w(i) = q(2i) + q(2i+1)`` if ``p0 = 0``, else ``q(2i) - q(2i+1)``, for
   ``i`` from 0 to 31. If ``p7 = 1``, ``w(i)`` is negated where bit
   ``31 - i`` of ``G7`` is 1.
2. A 32-point fast Hadamard transform gives
   ``T(a) = sum of w(i) (-1)^popcount(a AND i)``. Its inputs fit 12 bits
   signed and its outputs 17.

The decoded code is the first strict maximum of ``|T(a)|`` over the four
hypotheses in order and ``a`` from 0 to 31. Then ``p6`` to ``p2`` are bits
0 to 4 of ``a``, and ``p1 = 1`` where ``T(a)`` is negative.

The two soft banks are loaded by the fine pass, feed the hypotheses with
``p7 = 0`` to the transform, and are then reloaded by the turn pass for the
two with ``p7 = 1``. The largest ``|T(a)|`` found so far is kept across the
turn pass, so the result is the one defined above. A restart or a reset
drops the work at any point, the turn pass included, and the reads still in
flight are dropped on return as in the other passes.

The decoder must finish within 500 cycles of its start, turn pass included,
which leaves 100 cycles (20 lags at full rate) within the 120 lags (600
cycles) before its candidate closes. The seed is then ready when the
candidate closes, eight lags before its symbol leaves. Release 1.2 finished
within 480 cycles, and its worst measured decode was 394 cycles at one
transform per cycle and 379 at two. The turn pass adds 70 to 80 cycles: the
worst measured decode is now 478 cycles at one transform per cycle and 451 at
two, on frames at bin 8 (two trials) that start on odd lags. A restart that
finds a read waiting for its grant can add up to three cycles by reasoning,
so 480 would leave no margin.

Configuration
-------------

A configuration packet carries the code index ``n``, the 20-bit threshold and
the bit ``pls_unturned`` (format in the interface description). It applies to
the frames that start after it in the stream. The generator fills the shadow
table and the new values are swapped in when the first lag after the packet is
evaluated, which is 5,994 symbols after the packet, or 29,970 cycles at full
rate. The generator needs at most 7,000 cycles. A packet that completes while
another is waiting for its swap is accepted and discarded, and the next report
flags it. Packets must therefore be at least 5,994 symbols apart. The input
never stalls on a packet.

``pls_unturned`` is held in the shadow with the packet and swapped in
together with the threshold, under the same rules for discarded packets.
Its value 0 selects the turned PLS of codes 128 to 255, and 1 the reading
of release 1.2. Like the threshold, the bit travels with each lag
(see `Latency`_), and a candidate keeps the bit of its own lag.

After a reset of ``clk_sym`` the code index is 0, the threshold is 4,000
(see `Bins and metric`_) and ``pls_unturned`` is 0.

Pipeline
--------

``TRANSFORM_CYCLES`` sets the transform rate: one transform per cycle (1,
16 Msym/s) or one per two cycles (2, 8 Msym/s). Its default is the speed
grade of the configuration, which takes it from the package ``fsync_grade``:
each configuration lists one of its two files, ``rtl/fsync_grade.sv`` (2, in
``fsync``) and ``rtl/fsync_grade_fast.sv`` (1, in ``fsync_fast``). A lag takes
``5 TRANSFORM_CYCLES`` cycles, five or ten. A free-running phase counter
runs through the cycles of a lag from 0, and ``in_ready`` can be high only in
phase 0, so symbols are accepted at most once a lag and always a whole
number of lags apart. The cycle in which a symbol is accepted is cycle 0 of
its lag, and ``L = N - 5993`` names the lag whose P4 window symbol ``N``
completes.

One transform per cycle
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: One lag at one transform per cycle

   =======  ==================================================
   Cycle    Step
   =======  ==================================================
   0        symbol accepted into the input register
   1        all windows shift
   2        pair sums registered beside each window
   3 to 7   SOF, P1, P2, P3, P4 into the transform input register
   +1       first radix-4 stage
   +2, +3   twiddle multiplication
   +4       second radix-4 stage
   +5, +6   squared magnitudes
   +7       accumulate (one-cycle loop)
   +8, +9   bin maximum over 16 bins
   =======  ==================================================

P4 enters the transform at cycle 7, so the metric of the lag is registered
at cycle 16, within the 18 cycles that the requirements allow from the
acceptance of the last P4 symbol. An assertion in the RTL checks this.

Two cycles per transform
~~~~~~~~~~~~~~~~~~~~~~~~

At two cycles per transform the datapath after the input register does half
of a transform per cycle. A window stays in the input register for two
cycles. In the first, the first radix-4 stage forms ``Y(m2, b1)`` for
``b1`` = 0 and 1, and in the second for ``b1`` = 2 and 3. Half B follows
half A one cycle behind through the twiddles and the second stage, so the
transform gives bins 0, 1, 4, 5, 8, 9, 12 and 13 (half A) and then bins 2,
3, 6, 7, 10, 11, 14 and 15 (half B). The bins unit squares the eight bins of
a half in one cycle.

Taken in the plain order, P4 would enter the transform at cycle 11 and the
metric would be registered at cycle 21. So P4 goes first, and the SOF, P1,
P2 and P3 windows lead it by one symbol. Their taps sit one symbol nearer the
input, so after symbol ``N`` has shifted in, P4 holds its part of lag ``L``
and the other four windows hold lag ``L + 1``. Those four are transformed
during lag ``L``, after P4, and lag ``L + 1`` only needs its own P4 when its
symbol arrives.

.. table:: Windows into the transform input register at two cycles per transform

   =======  ==========================================
   Cycle    Window
   =======  ==========================================
   3        P4 of lag ``L``
   5        SOF of lag ``L + 1``
   7        P1 of lag ``L + 1``
   9        P2 of lag ``L + 1``
   11       P3 of lag ``L + 1``
   13       P4 of lag ``L + 1`` when the input runs at full rate
   =======  ==========================================

.. table:: P4 of lag L at two cycles per transform

   =======  ==============================================================
   Cycle    Step
   =======  ==============================================================
   0        symbol accepted into the input register
   1        all windows shift
   2        pair sums registered beside each window
   3        P4 into the transform input register
   4        first radix-4 stage of half A
   5        twiddle products of half A, first radix-4 stage of half B
   6        twiddle sums of half A, twiddle products of half B
   7        second radix-4 stage of half A, twiddle sums of half B
   8        squares of half A, second radix-4 stage of half B
   9        magnitudes of half A, squares of half B
   10       half A accumulated, magnitudes of half B
   11       half B accumulated
   12, 13   bin maximum over 16 bins
   =======  ==============================================================

The metric of lag ``L`` is registered at cycle 13, five cycles inside the
limit of 18. The same assertion as at one transform per cycle checks it.

The windows still reach the accumulators in the order SOF, P1, P2, P3, P4,
so one set of 16 sums is enough and the lags never overlap in it. The SOF of
lag ``L + 1`` restarts half A's sums on the edge that ends cycle 12, which is
the same edge that registers the first cycle of the bin maximum, so that
cycle still sees the sums of lag ``L``. At full rate the transform is busy in
every cycle.

Eight adders serve the 16 sums. They are held in two banks of eight, newer
and older, which move only in cycles with magnitudes. In such a cycle, newer
takes older plus the new magnitudes (or the magnitudes alone for the SOF),
and older takes newer. The halves alternate, so older always holds the sums
of the half that arrives. After half B of P4 has been added, newer holds the
bins with ``b1`` = 2 and 3 and older those with ``b1`` = 0 and 1.

The twiddle positions of the two halves share their multipliers. Position
``(m2, b1)`` of half A and position ``(m2, b1 + 2)`` of half B go through one
unit. Two units with the constants 946 and 392 and three with 724 are left,
against four of each at one transform per cycle. A unit with exponent 0 in
half A passes ``Y`` beside its multiplier.

.. table:: Twiddle exponents of the shared positions, half A then half B

   ====  =====================================  =====================================
   m2    b1 = 0, then 2                         b1 = 1, then 3
   ====  =====================================  =====================================
   0     0, 0 (no unit)                         0, 0 (no unit)
   1     0, 2 (724, and a pass)                 1, 3 (946 and 392)
   2     0, 4 (a pass, and a turn by ``-j``)    2, 6 (724)
   3     0, 6 (724, and a pass)                 3, 9 (946 and 392)
   ====  =====================================  =====================================

Here ``W^9 = -W^1``, so exponent 9 is exponent 1 with all four products
negated, and ``Y W^6 = (-j Y) W^2`` exactly, because the turn by ``-j``
comes before the rounding. Every value stays bit for bit as above.

The pilot table of P1 to P3 must change with their windows. At two cycles per
transform, blocks 1 to 3 of a new table go active with the 5,993rd symbol
after the packet and block 4, the threshold and ``pls_unturned`` with the
5,994th, so the first lag after the packet uses the new table in all four
pilot windows and the lag before it uses the old one. A packet counts as
waiting until its last swap, so a second packet that completes before the
5,994th symbol is discarded and never mixes with the first.

The bin maximum compares the 16 sums in bin order, whichever bank holds them,
so a tie still goes to the lowest bin.

Latency
~~~~~~~

The lag evaluated when symbol ``N`` is accepted is ``L = N - 5993``. Symbols
leave from an output tap 6,121 symbols behind the newest, so symbol ``L``
leaves when symbol ``L + 6121`` is accepted. A candidate closes after lag
``L + 120`` is evaluated, 16 cycles after symbol ``L + 6113`` is accepted
(13 at two cycles per transform), which is eight lags before its symbol
leaves.

A lag's own fields travel with it through the pipeline: its number ``L``, the
threshold and ``pls_unturned`` in force and whether it is judged at all are
taken at cycle 2 of its lag and reach the peak search with its metric. So the
peak search never reads a count or a register that a later symbol has already
changed, and input gaps cannot change which lags are judged or against which
threshold. A new threshold applies from the first lag after its packet, whose
P4 window the 5,994th symbol after the packet completes.

After a reset of ``clk_sym`` the line refills. The first lag judged is lag
0, whose P4 window the 5,994th symbol completes, and ``out_valid`` can rise
once 6,122 symbols have been accepted, so no unwritten SRAM word reaches a
window that is judged or the output. Symbols still in
the line at a reset are lost.

Memories
--------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` hold the line at two symbols per
word, two macros to a segment. Each segment is a ring of 1,024 words,
addressed by bits 10 to 1 of the symbol's sequence number, with bit 9 of the
address choosing the macro. A word holds the even symbol in bits 15 to 0 and
the odd one in bits 31 to 16, each as ``{I, Q}``. Only port 0 is used, and
port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low). Read data
arrives after the falling edge, so it is captured by a register beside the
macro and has half a cycle to get there.

.. table:: Segments

   =======  ==========================================  =======  ================
   Segment  Between                                     Symbols  Live words
   =======  ==========================================  =======  ================
   A        P4 and P3                                   1,440    720
   B        P3 and P2                                   1,440    720
   C        P2 and P1                                   1,440    720
   D        P1 and the output tap, SOF window included  1,658    829
   =======  ==========================================  =======  ================

Each segment writes one word every two symbols and reads one word every two
symbols at its tap. Segment D also reads the output tap and serves the header
decoder. The line's own accesses take fixed cycles of the lag, and the decoder
uses the cycles that the line leaves free, so its reads never delay the line.
The coarse pass reads the SOF words (twice for bin -8), the fine pass all
45 or 46 words and the turn pass the 32 or 33 words that hold symbols 26 to
89, from the word of symbol ``L + 26`` on, 90 to 107 reads in all. A frame
that starts on an odd symbol spans 46 words, and the unused half words are
dropped.

.. table:: Line accesses, counted from the lag's cycle 0

   ========================  ====================  =====================
   Access                    One per cycle         One per two cycles
   ========================  ====================  =====================
   write, segments A to D    odd lags, cycle 2     even lags, cycle 2
   window taps, A to D       odd lags, cycle 3     even lags, cycle 3
   output tap, D             even lags, cycle 2    even lags, cycle 4
   ========================  ====================  =====================

At one transform per cycle the decoder gets at least seven of every ten
cycles of segment D, and at two cycles per transform at least 17 of every
20. At two cycles per transform the taps of P3, P2, P1 and the SOF and the
writes of segments B to D lie one symbol nearer the input, and segment A is
written from elements 1 and 2 of P4 instead of 0 and 1. Every pair word of
the windows then starts on an even symbol in an even lag, which is why the
window accesses move to the even lags. Segment A then spans 1,439 symbols
and segment D 1,659 symbols in 830 words, both well inside their rings.

Read window
~~~~~~~~~~~

The macro registers a read on the rising edge of ``clk0`` and drives the
word on ``dout0`` after the falling edge that follows. The word is valid from
the access time after that falling edge to a hold after the next rising edge,
and the design must not use ``dout0`` outside this window. The read data
register beside each macro therefore loads only on the first rising edge
after the read's falling edge, and holds the word until the next read.

.. table:: Read window of ``dout0``

   ======  ===============================  ==========================================================
   Bound   Time                             Source in the macro's views
   ======  ===============================  ==========================================================
   Opens   falling edge of ``clk0`` plus    Liberty view (tt, 1.8 V, 25 C): the ``dout0`` arc related
           0.383 to 0.529 ns                to ``clk0`` with timing_type falling_edge, over its slew
                                            and load table. The kit's simulation model puts the word
                                            out 3 ns after the edge (DELAY).
   Closes  next rising edge of ``clk0``     The kit's simulation model, which drives X on ``dout0``
           plus 1 ns                        1 ns after every rising edge (T_HOLD).
   ======  ===============================  ==========================================================

The Liberty view has no arc from the rising edge to ``dout0`` and no minimum
delay, so timing analysis sees the word launched by the falling edge alone
and never checks the close of the window. The kit's simulation model calls
both of its delays arbitrary, and the LEF abstract gives only the pins
(``dout0`` on met4). No view says what ``dout0`` does while ``clk0`` is
gated. The kit's model then holds the last word, but that is no property of
the macro, so the window is taken to close where the next rising edge would
have come.

At 12.5 ns the word arrives 6.78 ns into the read cycle by the Liberty view
(9.25 ns in simulation) and is taken at 12.5 ns. The register loads on the
edge that closes the window, so it relies on the word lasting a little past
that edge at the macro. The views give no figure for this. The simulation
model's 1 ns is well above the spread of the ``clk_sym`` arrivals at ss
over all sinks, macros included, which is 0.35 ns in ``fsync`` and 0.36 ns
in ``fsync_fast`` at release 1.2 (integration notes, Clocks).

The testbench and sign-off's simulations use the project's own model of the
macro, which keeps to this window. Outside it ``dout0`` shows the complement
of the last word read, so a register that loads in any other cycle takes a
wrong word.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ===========  ===========  ==============================  ===========================
   Clock        Port         Period                          Domain
   ===========  ===========  ==============================  ===========================
   ``clk_sym``  ``clk_sym``  12.5 ns (func), 50 ns (shift)   everything but the report
   ``clk_rpt``  ``clk_rpt``  20 ns (func), 50 ns (shift)     report output registers
   ===========  ===========  ==============================  ===========================

The clocks are asynchronous, and ``clk_rpt`` may run at any frequency from
35 to 50 MHz, with any phase to ``clk_sym``. Each has an active-low reset,
``rst_sym_n`` and ``rst_rpt_n``, asserted asynchronously and released
through a two-stage synchronizer. The report crosses by a four-phase request
and acknowledge, each through a two-flop synchronizer, with the data held in
a register that has no reset. The interface description gives the outcome of
each reset alone.

The modes are ``func`` and ``shift``. Full scan has eight chains in
``clk_sym`` and one in ``clk_rpt``, so no chain crosses a domain, and no
chain ends on a synchronizer's first stage. Clock gates are sky130 sdlclkp
cells with ``scan_en`` on the test enable. ``test_mode`` bypasses the reset
synchronizers.

Power
-----

Power is judged on the sign-off workload, the testbench's sustained run at
the full symbol rate (a symbol every ten cycles in ``fsync`` and every five
in ``fsync_fast``), at tt with the activity of the routed netlist and its
extracted wires. The specification's limits are 90.0 mW for ``fsync`` and
112.0 mW for ``fsync_fast``, each counting 5 mW for every SRAM on top of its
Liberty power. The SRAM view is typical only and charges 13.8 pJ on every
edge of ``clk0``, selected or not, so the SRAM share of every figure here is
an estimate.

.. table:: Power of release 1.1 on the sign-off workload, mW

   ================================  =========  ==============
   Part                              ``fsync``  ``fsync_fast``
   ================================  =========  ==============
   SRAMs, Liberty (8 macros)         17.83      17.84
   clock tree outside the units      13.65      16.60
   ``u_fft16``                       11.11      19.12
   ``u_bins``                        7.19       10.41
   logic without a unit name         7.35       11.12
   ``u_line`` without the SRAMs      5.01       7.15
   the other units                   6.79       8.47
   top-level gates, synchronizers    0.09       0.11
   SRAMs, assumed                    40.00      40.00
   total                             109.03     130.82
   ================================  =========  ==============

The transform, the squarers and the accumulators work in every cycle of the
workload, so their registers and the tree that clocks them can't be saved
by gating. The rest of the design loads seldom. Each SRAM was clocked in
every cycle and selected in 5% of them in ``fsync`` (segment D 7.5%) and 10%
in ``fsync_fast`` (D 15%), and 1,195 registers on the free clock (1,230)
took new data in at most a few percent of the cycles, 734 of them as enable
flops.

So every SRAM clock goes through a clock gate that opens only in the cycles
in which its port is selected, and the register groups that load seldom
move from enable flops to a gated clock. The gate enables are the load
conditions that the registers had, so every register takes the same values
in the same cycles as before. There are two exceptions, the header
decoder's datapath and the bin maximum, whose registers had no enable and
now hold between the cycles in which they are read.

.. table:: Clock gates added for power, with the share of workload cycles in which each opens at release 1.1's activity

   ===========================  =========  ====================================  =================
   Registers                    Count      Gate enable                           Share, both grades
   ===========================  =========  ====================================  =================
   SRAM ``clk0``, per macro     8 pins     its port selected                     0.05 to 0.15
   SRAM read data, per macro    8 x 32     the cycle after a read                0.025 to 0.10
   line addresses A to C, D     30, 10     window shift, pair write, and the     0.1 to 0.2,
                                           output tap's setup for D              0.15 to 0.3
   decoder datapath             448        decoder busy, its start, or a word    under 0.01
                                           or sum in flight
   bin maximum, metric          88, 24     the cycle before each                 0.1 to 0.2
   lag fields, candidate        111, 40    ``lag_start``, ``transform_last``     0.1 to 0.2,
                                           (and the middle lag at one cycle),    seldom
                                           a new candidate
   generator                    105        its start, or not idle                seldom
   packet, swap, threshold      38, 14,    a packet beat, a waiting packet, the  seldom
                                20         swap
   report word, crossing word   30, 32     a report push, a load                 seldom
   symbol, sequence and fill    16, 29     an accepted symbol                    0.1 to 0.2
   output head, tail            16, 16     a push or a pop                       0.1 to 0.2
   ===========================  =========  ====================================  =================

The decoder's datapath registers without an enable (derotation, products,
magnitude) are read only while the decoder is busy and at least three cycles
after its start, so their gate opens while the decoder is busy, at its
start, and while a word or sum is still in flight. The bin maximum is read
only when ``metric_ready``, so its two stages load only in the two cycles
before.

Each macro's clock costs 2 x 13.8 pJ x 80 MHz = 2.21 mW, so we expected the
SRAM gates to save 8 x 2.21 mW x (1 - selected share), about 16.7 mW in
``fsync`` and 15.7 mW in ``fsync_fast``. The 1,286 registers
(1,323) behind the new gates draw some 4.5 mW on the free clock and about a
tenth of that behind gates, and the clock tree loses as many sinks for about
250 gate copies, worth 1 to 2 mW. The expected total saving is about 22 mW in
``fsync`` and 21 mW in ``fsync_fast``. The shares in the table were counted
from the schedule and from a run of the RTL at the full rate.

Measured on the gated netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of commit 005adb6 drew 84.54 mW in ``fsync`` and 108.66 mW in
``fsync_fast`` on the sign-off workload at tt (estimates), a saving of 24.5
and 22.2 mW. The SRAMs' Liberty power fell by 16.7 and 15.7 mW, as
expected; each macro's clock now sees an edge in 0.049 to 0.051 of the
cycles in ``fsync`` (segment D 0.074 and 0.076) and 0.098 to 0.101 in
``fsync_fast`` (D 0.148 and 0.152). The registers fell by 4.6 mW in each
grade and the clock network by 2.4 and 2.9 mW; logic without a unit name
rose by 0.9 mW in ``fsync_fast``. The run record of the power recovery
gives the split by unit and kind. 7,596 of the 9,899 flops of ``fsync``
(7,633 of 11,292) are behind a clock gate, and no enable flop is left on
the free clock. Release 1.2, with the same netlists, the SRAM model of our
own and the trunk on one met3 track, drew 84.52 and 108.73 mW.

Gating rules
~~~~~~~~~~~~

* Every gate is an sdlclkp behind the clock-gate wrapper, with ``scan_en``
  on its test enable, so in ``shift`` every register and macro sees every
  edge, as before.
* An SRAM's gate passes the rising edge of an access and the falling edge
  after it, on which the macro drives ``dout0``. The read data register
  loads at the next rising edge on its own gated clock, whether or not the
  macro sees that edge, and so inside the read window (Memories). Back to
  back accesses see the edges that they saw without the gates.
* The flow copies every gate to its leaf cluster, so a macro's gate stands
  at its ``clk0`` pin and the macro is clocked at the depth of the other
  gated registers, no longer first.
* A gate of registers with an asynchronous reset also opens while the reset
  is asserted, so they take the reset on the clock too, as they did without
  the gate. A simulator that starts in two states sees no reset edge at time
  zero.
* Every enable comes from registers of ``clk_sym`` through a few gates,
  except the accepted symbol (``in_valid``, ``in_tag``) and the pop
  (``out_ready``), whose ports have a budget of 5.0 and 5.6 ns.

Floorplan
---------

The outline is a 2:1 rectangle, long east-west, sized so that the standard
cells of the first synthesized netlist and the eight macros fill 46% of the
core. Each configuration's outline was sized so from its own netlist and is
now held as released, set in the flow's settings: ``fsync`` is 3,446.78 by
1,724.48 um and ``fsync_fast`` 3,496.46 by 1,748.96 um, and everything below
holds for both. The gated netlists start at 45.89% and 45.94%, within the
floorplan check's 0.5 of 46%. The SRAMs (683.1 by 416.5 um) stand in two rows of four, the north row
in R0 and the south row in MX, so that the port-0 pins of every macro face a
central channel. Segment A is the west column and D the east column.

Logic follows the line from west to east through the channel. The input stage
and P4 sit at the west end, P3, P2 and P1 between the columns, and the SOF
window, header decoder and output stage at the east end. The transform and
bins sit at the channel's centre. The report logic sits at the north side of
the centre and reaches its pins through the gap between the middle columns.

.. table:: Pins

   ================================================  ==============================
   Interface                                         Edge
   ================================================  ==============================
   ``clk_sym``, ``rst_sym_n``                        south, west end
   ``in_*``                                          west
   ``out_*``, ``seed_*``                             east
   ``clk_rpt``, ``rst_rpt_n``, ``rpt_*``             north
   ``scan_en``, ``test_mode``, ``scan_in``,          south
   ``scan_out``
   ================================================  ==============================

The power grid is met4 straps running north-south and met5 straps running
east-west. The SRAMs block met4 over most of their area and have port-0 pins
on met4, so the met4 straps stop at each macro's halo and only met5 crosses
the macros, joining their met4 supply rails by via4. Signals use met1 to
met4.

Each met4 strap joins every met1 rail of its supply by a via stack, whose
met3 pads stand 2.39 um apart along the strap. The clock trunk below runs
on met3 at double width and spacing, and no met3 track clears two such pads
by its spacing (0.55 um at best, against 0.6), so along the trunk's east
run the rail at the top of the repeaters' row has no via stacks, except
within 20 um of a repeater. That frees four met3 tracks for the trunk. The
rail still reaches the grid at the kept stacks and beyond the run, and the
cells of its two rows draw little.

The clock enters at the southwest corner. A clkinv_16 at the pin drives
the trunk, which runs north to the channel's centre line and east along it
to the centre of the core, 2,450 um (2,474 um in ``fsync_fast``) in three
segments of about 820 um on met3 and met4 at double width and spacing, each
driven by a clkinv_16, so that the clock passes four inverters. The east
run keeps to one met3 track. Before the rail's stacks were left out, the
router passed each strap by a met4 jog between two tracks, which made a
segment 520 ohms against 130 in a straight run, or left met3 for met1. A clock
inverter switches such a segment faster than a clock buffer of the same
size, and a shorter segment bounds the edge at the next inverter even where
the router leaves the two layers: in the first layout of the gated netlist
of ``fsync``, whose trunk had two segments of about 1.2 mm, the router led
part of the east segment through met2 and met1, and the last inverter's
input slew reached 0.567 ns against the 0.5 ns limit. Until release 1.1 a
clkbuf_16 at the pin and two segments made the trunk, and the pin's load
was 7.5 fF of cell input; the inverter's is 38 fF. The tree builder starts
from the last inverter with a skew bound of 0.3 ns and a slew aim of
0.2 ns. Every clock gate of the netlist is copied to the leaves, once for
each cluster of up to six registers within 60 um, and the copy stands among
them in place of a leaf buffer. Each SRAM's ``clk0`` is the only load of
its own clock gate, which the tree builder feeds from a leaf buffer like a
register, so the macros are clocked one gate deeper than at release 1.1.

.. table:: Clock budget from the pin to the latest sink, at ss with the late derate, on sign-off's extraction

   ============================  =======  ==========================  ==========================
   Segment                       Budget   ``fsync``, 1.1 / 1.2        ``fsync_fast``, 1.1 / 1.2
   ============================  =======  ==========================  ==========================
   pin and trunk to the tree     1.3 ns   1.22 / 1.180 ns             1.30 / 1.262 ns
   tree to the leaf clusters     1.9 ns   1.89 / 1.638 ns             1.76 / 1.562 ns
   leaf clock gate copy          0.5 ns   0.51 / 0.490 ns             0.48 / 0.499 ns
   total                         3.7 ns   3.61 / 3.308 ns             3.54 / 3.323 ns
   ============================  =======  ==========================  ==========================

The figures are the late arrivals along the path to the latest sink that
``make check-clock`` lists: for release 1.1 (two trunk segments, ungated
netlists) on the routed layouts of release 1.0 and of the first layout of
``fsync_fast``, and for release 1.2 on its own layouts. The trunk ends on
the input of the tree's first level, and its last inverter drives that
level's root net. Every segment is within its budget, the leaf gate copy of
``fsync_fast`` by 1 ps. In the build of commit 005adb6, before the trunk
kept to one met3 track, the trunk segment was 1.307 and 1.327 ns. The
early-derate spread, which is not judged, is 0.648 and 0.665 ns (0.698 and
0.667 ns at release 1.1). The outline of ``fsync_fast`` keeps the
distribution of ``fsync``, with 11,262 clock sinks against 9,869.

A spine that forked along the channel to two or four sub-roots, so that the
builder would need fewer levels, was built and measured: the builder
balanced the sub-trees against each other and the latest sink came 0.2 ns
(two) and 0.9 ns (four) later, so the single tree stays. The measurements
of each choice are kept beside the settings of the flow.

Budgets
-------

.. table:: Budgets at ss, 1.60 V, 100 C

   ==============================  =================================================
   Item                            Budget
   ==============================  =================================================
   Logic per stage                 about 10 ns of 12.5 ns, after 0.4 ns uncertainty,
                                   5% derate, clock-to-Q and setup
   Placed slack (trial)            no worse than -0.625 ns (5% of the period)
   Insertion delay, skew           3.8 ns, 0.7 ns
   IR drop                         3% per rail with 5 mW per SRAM
   Lag latency                     18 cycles to the bin maximum (16 reached at one
                                   transform per cycle, 13 at two)
   Throughput                      5 cycles per lag, or 10 at two cycles per
                                   transform
   Header decoder                  500 cycles from its start, turn pass included
                                   and at both settings of ``pls_unturned``,
                                   against 120 lags of 600 cycles (1,200 at two
                                   cycles per transform)
   ==============================  =================================================

Size
----

Both settings were synthesized from the same RTL with the same script, and
the one nearest the planned 36,000 cells, two cycles per transform, is the
default. The plan's own estimate came to 37,500. The one-cycle setting stays
built as a second speed grade of 16 Msym/s.

.. table:: Cells per unit at synthesis, planned and for each setting

   ================  =======  ==========  ==========  ====================================================
   Unit              Planned  One cycle   Two cycles  Reason for the difference from the plan
   ================  =======  ==========  ==========  ====================================================
   ``fsync_corr``    9,500    12,022      12,053      the pair sums of all five windows are held for the
                                                      whole lag (1,556 flops), and each of the 170 window
                                                      symbols has its own rotation
   ``fsync_fft16``   9,500    11,156      7,910       the five-way selection and the first adder level
                                                      stay full width at both settings
   ``fsync_bins``    8,500    10,273      6,189       32 squarers at one cycle, 16 at two
   ``fsync_hdr``     3,000    6,435       6,449       the 90 header symbols and both transform stages
                                                      are held in registers (1,740 flops), and the
                                                      decoder tries four hypotheses of ``p7`` and ``p0``
   ``fsync_line``    4,500    3,560       3,558       under the plan: the windows are 2,720 plain flops,
                                                      and the segments share their address logic
   ``fsync_cfg``     1,200    1,353       1,331
   ``fsync_report``  400      125         127         the report word is held in one register
   top               900      489         502
   total             37,500   45,413      38,119
   ================  =======  ==========  ==========  ====================================================

So the planned size is corrected to about 38,000 cells at two cycles per
transform and 45,400 at one. After the reset threshold moved to 4,000 the
netlists of the two configurations have these sizes (``make synth`` and
``make CONFIG=fsync_fast synth``, ``units.txt``):

.. table:: Cells per unit of the netlists of ``fsync`` and ``fsync_fast``

   ================  ==========  ==============
   Unit              ``fsync``   ``fsync_fast``
   ================  ==========  ==============
   ``fsync_corr``    11,864      11,832
   ``fsync_fft16``   7,809       11,062
   ``fsync_bins``    5,959       10,180
   ``fsync_hdr``     6,426       6,611
   ``fsync_line``    3,562       3,554
   ``fsync_cfg``     1,336       1,346
   top               502         491
   ``fsync_report``  126         127
   total             37,584      45,203
   ================  ==========  ==============

The correlator and the header decoder account
for most of the difference, and neither carries function beyond what this
specification asks.

Both tables were taken before release 1.3. Its PLS turn adds the turn pass
to ``fsync_hdr``, which reuses the decoder's multipliers, soft banks and
transform, and one bit to the packet, the shadow and active configuration,
each lag's fields and the candidate.

Open items
----------

* The threshold of 4,000 covers the whole offset range with little to spare.
  Frames at plus and minus 7.5/32 give a clean metric only 0.34 dB above
  it, and random data at the same level reaches 4,155 in 10^7 lags. A gain
  control that holds the total power constant lowers the symbols at low
  Es/N0 (by 1 dB at 6 dB), and frames at 7.5/32 are then found in 77% of
  trials at 10 dB and in 32% at 6 dB. The fix at the cause is a second
  grid of 16 bins half-way between the present ones, formed from
  neighbouring transform outputs as
  ``M'(b) = ((XSI(b) - XSI(b+1))^2 + (XSQ(b) - XSQ(b+1))^2) >> 6``, with
  ``b + 1`` taken modulo 16. These are accumulated like ``A(b)`` and join
  the bin maximum, and a winner among them reports bin ``b``. In the model
  (``detection.py --half-bins``) the lowest clean metric over the range
  rises from 4,324 to 7,848, while random data reaches 2,500 in 1,807 lags
  of 2*10^6 instead of 1,564, with the same largest value. It doubles the
  squarers and accumulators of the bins unit and widens the bin maximum to
  32 inputs, so it needs a decision on area before it is built.
* At 6 dB Es/N0 the PLS code is wrong in about 2% of frames, because the
  residual frequency comes from the two SOF halves alone (model, 71 of
  3,600 frames read as release 1.2 did, 68 of codes 0 to 127 and 74 of
  turned codes 128 to 255 read as release 1.3 does, none with the true
  frequency, ``python3 model/check_model.py --figures``). A better estimate needs the
  pilot windows, which the decoder does not read.
* The DVB-S2X header code rests on no reading of the standard's own text
  (ETSI EN 302 307-2, Digital Video Broadcasting (DVB); Second generation
  framing structure, channel coding and modulation systems for
  Broadcasting, Interactive Services, News Gathering and other broadband
  satellite applications; Part 2: DVB-S2 Extensions (DVB-S2X), clause
  5.5.2). ``G7 = 0x90AC2DDD``, its bit order and the use of the most
  significant code bit for it agree with several public implementations of
  the DVB-S2X modulator, and the frame generator in ``model/`` uses the same
  rows, so the model's own checks cannot find an error in them. Those
  implementations disagree on one point: some turn the 64 PLS symbols of
  codes 128 to 255 by a further +90 degrees against the SOF, citing clause
  5.5.2, and others do not. If the standard turns them, a decoder that reads
  the soft values in phase with the SOF, as release 1.2 does, decodes every
  such code wrongly.

  Two public sources now say that the standard turns them. GNU Radio's
  DVB-S2 physical-layer framer (gr-dtv, block ``dvbs2_physical_cc``) maps
  the PLS symbols of every code whose top bit is set with the pi/2-BPSK
  points multiplied by ``j``, and keeps the DVB-S2 mapping for the SOF and
  for codes 0 to 127. The design notes of a public DVB-S2X receiver, written
  from version 1.3.1 of the standard, clause 5.5.2, state the same turn. The
  same framer also agrees with points 1 and 2 below.

  Release 1.3 therefore decodes the turned PLS by default, with the
  quadrature soft value ``soft'`` for the hypotheses with ``p7 = 1`` (see
  `Header decoder`_), and the frame generator turns these symbols as well.
  Because the turn still rests on no reading of the standard's own text,
  the configuration bit ``pls_unturned = 1`` brings back the reading of
  release 1.2. The following are still to be checked against clause 5.5.2
  of both EN 302 307-1 and EN 302 307-2:

  1. the 32-bit row for the most significant code bit, and that its bit
     ``31 - i`` is sent in positions ``2i`` and ``2i + 1``,
  2. which code bit selects that row and which one inverts the odd
     positions,
  3. whether the PLS symbols of codes 128 to 255 are turned against the
     SOF, and by how much. A turn by -90 degrees would give ``soft'`` the
     opposite sign, and the decoder would then read those codes with
     ``p1`` inverted.
