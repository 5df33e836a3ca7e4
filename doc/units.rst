Skarn-FSYNC units
=================

The block is one level, ``fsync``, with seven units and four wrappers. This
page gives the signals between them and the cycle in which each one is valid,
so that every unit can be written and tested on its own. Cycle numbers count
from the cycle in which a symbol is accepted (cycle 0), as in the pipeline
tables of the specification. A value "visible in cycle c" was registered on
the rising edge that starts cycle c. Every unit that depends on the transform
rate takes the top's ``TRANSFORM_CYCLES`` (1 or 2), and a lag lasts
``LAG_CYCLES = 5 TRANSFORM_CYCLES`` cycles.

A symbol is 16 bits, ``{I, Q}``, with I in bits 15 to 8. Every symbol gets a
16-bit sequence number ``seq``, counting accepted untagged beats from 0 after
a reset of ``clk_sym`` and wrapping at 65,536. A lag is named by the sequence
number of its first SOF symbol. All lag and sequence comparisons are modulo
65,536.

.. table:: Units

   ====================  ==================================================================
   Module                Contents
   ====================  ==================================================================
   ``fsync``             reset synchronizers, phase counter, input register, sequence and
                         fill counts, output buffer, tag and seed registers, scan ports
   ``fsync_cfg``         packet parser, PL scrambler stepping, shadow and active pilot tables,
                         threshold and ``pls_unturned``, swap count
   ``fsync_line``        eight SRAMs in four segments, pair packing, window registers
                         (170 symbols), output tap, decoder read port on segment D
   ``fsync_corr``        symbol rotation, pair sums and folding for the five windows
   ``fsync_fft16``       five-way window selection and the 16-point transform
   ``fsync_bins``        squarers, accumulators, bin maximum, peak search
   ``fsync_hdr``         header decoder (three passes, CORDIC, FHT)
   ``fsync_report``      waiting report, flags, four-phase crossing, report output
   ``fsync_sram``        one SRAM, port 1 tied off, read data register
   ``fsync_clock_gate``  one sdlclkp clock gate
   ``fsync_sync``        two-flop synchronizer
   ``fsync_reset_sync``  reset synchronizer with ``test_mode`` bypass
   ====================  ==================================================================

Top
---

The phase counter runs 0 to ``LAG_CYCLES - 1`` from the release of the
reset. ``in_ready`` is high in phase 0 when the output buffer has room for
one more symbol, counting any push still on its way. ``sym_accept`` and ``cfg_accept`` are one-cycle
pulses in cycle 0 for an untagged and a tagged beat. The input register holds
the symbol in cycle 1, together with ``shift`` and the symbol's ``seq``.

The pipeline control that every unit shares is ``shift`` (cycle 1) and
``lag_start`` (cycle 2, ``shift`` delayed by one), with ``lag_seq`` (the
lag's sequence number, ``seq - 5993``) and ``lag_enable`` valid beside
``lag_start``. The correlator registers its outputs on ``lag_start``, the
transform starts its selection on it, and the bins sample the threshold and
the lag on it.

``fill`` counts accepted symbols after the reset and stops at 6,122. The lag
``seq - 5993`` is evaluated when ``fill`` has reached 5,994 with this symbol
(``lag_enable``). The symbol with ``seq - 6121`` leaves the output tap when
``fill`` has reached 6,122.

The tag register takes the decoder's seed, the lag and its metric at
``cand_close``. When the output symbol with that sequence number is pushed
into the output buffer it carries ``out_sof``, and the tag register is
cleared. The seed ports take the tag's values when that beat reaches the head
of the buffer, and the report is made when it transfers.

Configuration
-------------

.. table:: ``fsync_cfg``

   ==================  ===  =====  ======================================================
   Signal              Dir  Width  Meaning
   ==================  ===  =====  ======================================================
   ``cfg_accept``      in   1      tagged beat accepted (cycle 0)
   ``cfg_word``        in   16     its word
   ``sym_accept``      in   1      untagged beat accepted (cycle 0)
   ``pilot_rotation``  out  288    active table, block ``p`` position ``k`` at bits
                                   ``2 (36 (p-1) + k) + 1`` to ``2 (36 (p-1) + k)``
   ``threshold``       out  20     active threshold
   ``pls_unturned``    out  1      active reading of the PLS of codes 128 to 255, 1 for
                                   the unturned reading of release 1.2
   ``packet_dropped``  out  1      one-cycle pulse when a packet is discarded
   ==================  ===  =====  ======================================================

The active table, threshold and ``pls_unturned`` change only in cycle 1 of
the 5,994th symbol after a packet, so the correlator's cycle 2 and the bins'
sample of that lag see the new values and the lag before sees the old ones.
``pls_unturned`` is bit 15 of beat 0. It is held in the shadow with the
threshold, and the active bit is 0 after a reset. At two
cycles per transform, blocks 1 to 3 of the table (bits 215 to 0) change one
symbol earlier, in cycle 1 of the 5,993rd symbol, because the correlator
takes P1 to P3 of a lag one lag ahead of its P4.

Line
----

.. table:: ``fsync_line``

   ====================  ===  ==========  ==================================================
   Signal                Dir  Width       Meaning
   ====================  ===  ==========  ==================================================
   ``shift``             in   1           cycle 1 of an accepted symbol
   ``symbol``            in   16          the symbol, in cycle 1
   ``seq``               in   16          its sequence number, in cycle 1
   ``window_sof``        out  26 x 16     frame symbols 0 to 25 of lag ``seq - 5993``
   ``window_p1``         out  36 x 16     frame symbols 1530 to 1565
   ``window_p2``         out  36 x 16     frame symbols 3006 to 3041
   ``window_p3``         out  36 x 16     frame symbols 4482 to 4517
   ``window_p4``         out  36 x 16     frame symbols 5958 to 5993
   ``tap_valid``         out  1           output tap symbol ready, cycle 3
   ``tap_symbol``        out  16          the symbol with ``seq - 6121``
   ``decoder_request``   in   1           decoder wants a word of segment D
   ``decoder_address``   in   10          word address, bits 10 to 1 of a sequence number
   ``decoder_grant``     out  1           the read is issued in this cycle
   ``decoder_valid``     out  1           read data visible, two cycles after the grant
   ``decoder_data``      out  32          the word
   ====================  ===  ==========  ==================================================

``decoder_grant`` is combinational from ``decoder_request``, so the
decoder holds its request and address until the grant and never derives
the request from the grant. ``decoder_data`` is valid only in the
``decoder_valid`` cycle.

Windows are flat buses with element ``k`` of a window (frame symbol order) at
bits ``16 k + 15`` to ``16 k``. They change only in cycle 1 and are visible
from cycle 2. The line prefetches each tap word in the previous lag, so every
window shift takes its symbols from registers.

At two cycles per transform, ``window_sof``, ``window_p1``, ``window_p2`` and
``window_p3`` hold the frame symbols of lag ``seq - 5992``, one symbol ahead
of the table above, and ``window_p4`` is unchanged. The line then works in
even lags only, as the specification's table of line accesses shows.

The write and tap addresses come from delays behind the newest symbol. A
segment writes the pair of window elements named below, and reads its tap
one pair ahead of the window after it.

.. table:: Delays behind the newest symbol, at one and at two cycles per transform

   =======  ==================  =============  =============  =============
   Segment  Written from        Write delay    Tap delay      Tap delay
                                (1, 2)         at 1           at 2
   =======  ==================  =============  =============  =============
   A        P4 elements 0, 1    35, 34         1,475          1,474
            (1, 2 at two)
   B        P3 elements 0, 1    1,511, 1,510   2,951          2,950
   C        P2 elements 0, 1    2,987, 2,986   4,427          4,426
   D        P1 elements 0, 1    4,463, 4,462   5,967          5,966
   =======  ==================  =============  =============  =============

The output tap reads segment D at a delay of 6,120 at both rates.

Correlator and transform
------------------------

``fsync_corr`` registers the transform inputs ``x(m)`` of all five windows in
cycle 2 (visible from cycle 3) and holds them until the next lag's cycle 2.
They are buses of 16 complex values, each ``{xI, xQ}`` of 11 bits signed,
with ``m`` at bits ``22 m + 21`` to ``22 m``. The correlator is the same at
both rates. At two cycles per transform its SOF to P3 inputs belong to the
next lag, because their windows do.

``fsync_fft16`` loads its input register from SOF, P1, P2, P3 and P4 at the
ends of cycles 3 to 7, as counted from the ``lag_start`` pulse in cycle 2.
Its output is 16 complex values of 15 bits, with ``transform_valid``,
``transform_first`` (SOF) and ``transform_last`` (P4) beside them. P4's
output is visible in cycle 12.

At two cycles per transform the input register loads P4, SOF, P1, P2 and P3
at the ends of cycles 3, 5, 7, 9 and 11 and once more on the next edge, and
zeros at the end of cycle 13 unless the next lag's P4 comes then. The output
is eight complex values, half A and then half B of each window in
consecutive cycles. Slot ``j`` of half ``h`` (0 for A) holds bin
``{j[2:1], h, j[0]}``, so slot 2 holds bin 4 in half A and bin 6 in half B.
``transform_first`` is high with both halves of the SOF and
``transform_last`` with half B of P4 alone. P4's halves are visible in
cycles 8 and 9.

.. table:: Transform output

   =====================  =====  ==================================================
   Signal                 Width  Meaning
   =====================  =====  ==================================================
   ``transform_outputs``  480    ``{XI, XQ}`` of 15 bits each, slot ``j`` at bits
                          or     ``30 j + 29`` to ``30 j``, 16 slots at one
                          240    transform per cycle and 8 at two
   ``transform_valid``    1      the output holds a window
   ``transform_first``    1      it is the SOF
   ``transform_last``     1      it is the last output of P4
   =====================  =====  ==================================================

Bins and peak search
--------------------

``fsync_bins`` takes the transform output, ``lag_enable`` and the lag's
sequence number carried from cycle 2, and samples ``threshold`` and
``pls_unturned`` in cycle 2 of each lag into the lag's own fields. The
metric and bin of the lag are registered in cycle 16, or in cycle 13 at two
cycles per transform, where the squarers and adders take the
eight bins of one half per cycle. The peak search gives:

.. table:: Candidate signals

   ==================  =====  ======================================================
   Signal              Width  Meaning
   ==================  =====  ======================================================
   ``cand_open``       1      a lag opened or replaced the candidate (pulse)
   ``cand_lag``        16     the candidate's lag
   ``cand_bin``        4      its bin, 0 to 15 as the transform gives it
   ``cand_metric``     20     its metric
   ``cand_unturned``   1      the ``pls_unturned`` sampled with its lag
   ``cand_close``      1      the candidate closed (pulse), with the same fields
   ==================  =====  ======================================================

An assertion checks that the metric of a lag is registered in its cycle 16
(13), and another that this is at most 18 cycles after its last P4 symbol
was accepted.

Header decoder
--------------

``fsync_hdr`` starts on ``cand_open`` and restarts on the next one, dropping
its work. At each start it takes ``start_unturned`` (``cand_unturned``) with
the lag and bin, and holds it until the next start. It reads the 46 words
from ``cand_lag`` on through the line's decoder port, and gives
``decoder_busy``, a ``decoder_done`` pulse and the seed (``bin`` 5 bits,
``corr_i`` and ``corr_q`` 16 bits, ``pls`` 8 bits), which holds until the
next start.

Once the fine pass has fed the two hypotheses with ``p7 = 0`` to the
Hadamard transform, the turn pass reads the 32 or 33 words that hold
symbols 26 to 89 again, from bits 10 to 1 of ``cand_lag + 26``. It derotates
them and reloads both soft banks, and then the two hypotheses with
``p7 = 1`` are fed. With ``start_unturned`` low its phase starts a quarter
turn past the fine pass's phase of symbol 26, so the shared multipliers form
``soft'`` with the products of the fine pass. With it high the pass repeats
the fine pass's derotation and gives ``soft``. The turn pass runs at both
values and never changes ``C`` or the seed, and the best ``|T(a)|`` is kept
across it. A start or a reset drops the turn pass like the other passes: a
request that the start finds waiting stays up until granted, and that word
and any in flight are dropped on return.

An assertion checks that the decoder is never busy at ``cand_close``, and
another that it is busy for less than 500 cycles after its start.

Report
------

``fsync_report`` takes a ``report_push`` pulse with the bin, PLS and metric
in ``clk_sym`` and the ``packet_dropped`` pulse, and drives ``rpt_valid``
and ``rpt_data`` in ``clk_rpt``. It holds the waiting report, both flags,
the data register without reset and the two synchronizers.

Wrappers
--------

``fsync_sram`` holds one ``sky130_sram_2kbyte_1rw1r_32x512_8`` with port 1
tied off. An access set up in cycle c is taken on the edge that ends it, and
its read data is registered on the next edge, so it is visible in cycle
c + 2. ``fsync_clock_gate`` holds one ``sky130_fd_sc_hd__sdlclkp_4`` with the
enable on ``GATE`` and ``scan_en`` on ``SCE``. ``fsync_sync`` is a two-flop
synchronizer with no reset. ``fsync_reset_sync`` asserts at once and releases
on the second edge, and ``test_mode`` passes the pin through.
