Skarn-FSYNC interface
=====================

The block takes symbols from timing recovery, passes them on delayed by
6,121 symbols with the frame starts tagged, and gives one 32-bit report per
tagged frame to the control processor. Every stream uses valid and ready: a
beat transfers on a rising clock edge where both are high, and a source never
withdraws or changes a beat that it has offered until it transfers.

Ports
-----

.. table:: Ports of ``fsync``

   ==================  ===  =====  =========  ====================================================
   Port                Dir  Width  Clock      Meaning
   ==================  ===  =====  =========  ====================================================
   ``clk_sym``         in   1                 symbol clock, 80 MHz
   ``rst_sym_n``       in   1      async      reset of the symbol domain, active low
   ``in_valid``        in   1      clk_sym    input beat offered
   ``in_ready``        out  1      clk_sym    input beat can transfer
   ``in_tag``          in   1      clk_sym    beat is a configuration word, not a symbol
   ``in_i``            in   8      clk_sym    I, two's complement, or high byte of a word
   ``in_q``            in   8      clk_sym    Q, two's complement, or low byte of a word
   ``out_valid``       out  1      clk_sym    output symbol offered
   ``out_ready``       in   1      clk_sym    output symbol can transfer
   ``out_sof``         out  1      clk_sym    symbol is the first of a detected frame
   ``out_i``           out  8      clk_sym    I of the delayed symbol
   ``out_q``           out  8      clk_sym    Q of the delayed symbol
   ``seed_bin``        out  5      clk_sym    frequency bin, -8 to 8 (1/32 cycle per symbol)
   ``seed_corr_i``     out  16     clk_sym    real part of the seed correlation
   ``seed_corr_q``     out  16     clk_sym    imaginary part of the seed correlation
   ``seed_pls``        out  8      clk_sym    decoded PLS code
   ``clk_rpt``         in   1                 report clock, 35 to 50 MHz
   ``rst_rpt_n``       in   1      async      reset of the report domain, active low
   ``rpt_valid``       out  1      clk_rpt    report word offered
   ``rpt_ready``       in   1      clk_rpt    report word can transfer
   ``rpt_data``        out  32     clk_rpt    report word
   ``scan_en``         in   1      clk_sym    scan shift enable, low in func
   ``test_mode``       in   1      static     reset synchronizer bypass, low in func
   ``scan_in``         in   9      both       chain inputs, 0 to 7 on clk_sym, 8 on clk_rpt
   ``scan_out``        out  9      both       chain outputs
   ==================  ===  =====  =========  ====================================================

All seed ports are two's complement except ``seed_pls``. ``seed_pls`` is
decoded with the reading of the PLS that ``pls_unturned`` selected for the
frame's lag (see `Configuration packet`_). The seed is valid
on the beat that carries ``out_sof`` and holds until the next such beat is
offered. Before the first tagged beat after a reset the seed ports are 0.

Symbol input
------------

``in_ready`` is high for one cycle in ten at most, so the block takes at
most one beat per lag (8 Msym/s at 80 MHz). In the one-cycle speed grade
(``TRANSFORM_CYCLES`` = 1, the configuration ``fsync_fast``) a lag is five
cycles, and the rate 16 Msym/s. It
is high in phase 0 of the phase counter when the output has room for one more
symbol, and low while
``clk_sym``'s reset is asserted or being released. A beat with ``in_tag``
low is a symbol. It advances the delay line by one and gets the next
sequence number. A beat with ``in_tag`` high is a configuration word
``{in_i, in_q}`` (``in_i`` in bits 15 to 8). It is taken in the same slots
as a symbol but never enters the line or the output.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is four tagged beats in a row. Beat 0 is the first tagged beat after
an untagged one, after a reset, or after a complete packet.

.. table:: Configuration packet

   ====  =============  ===========================================
   Beat  Bits           Field
   ====  =============  ===========================================
   0     15             ``pls_unturned``
   0     1 to 0         code index ``n``, bits 17 to 16
   1     15 to 0        code index ``n``, bits 15 to 0
   2     3 to 0         threshold, bits 19 to 16
   3     15 to 0        threshold, bits 15 to 0
   ====  =============  ===========================================

``pls_unturned`` chooses how the decoder reads the 64 PLS symbols of codes
128 to 255. At 0, its value after a reset, they are read turned by +90
degrees against the SOF, as release 1.3 reads DVB-S2X. At 1 they are read
in phase with the SOF, as in release 1.2. The bit was ignored before
release 1.3, so a packet written for release 1.2 gets the turned reading.
The specification gives the decoding and the evidence for the turn.

Bits not listed are ignored. A symbol between beats of one packet discards
the beats taken so far, and the next report sets the flag
``packet_dropped``. A complete packet applies to every frame that starts
after its last beat. Its values are swapped in when the first lag after the
packet is evaluated, 5,994 symbols later, and each lag is decoded with the
``pls_unturned`` in force when it is evaluated. A packet that completes
while an earlier one is waiting for its swap is discarded and flagged in the
same way.
The input never stalls on a packet.

Symbol output
-------------

Symbols leave in the order they came, each 6,121 symbols after it was
accepted, so output beat ``k`` carries input symbol ``k``. Symbol ``k`` is
offered in cycle 4 of the lag in which symbol ``k + 6,121`` is accepted (the
acceptance being cycle 0), or once the symbols ahead of it have left.
``out_valid`` stays low until 6,122 symbols have been accepted after a reset
of ``clk_sym``. The output holds two symbols. While it is full, ``in_ready``
stays low, so back-pressure on the output stops the input and the line, and
no symbol is lost or repeated.

A symbol at the start of a detected frame carries ``out_sof``. The peak
search, the candidate rules and the seed arithmetic are in the
specification. The tags and seeds depend only on the input symbols and the
configuration, never on the timing of ``in_valid`` and ``out_ready``.

Report
------

A report is made when a beat with ``out_sof`` transfers.

.. table:: Report word

   ========  ==================  ========================================================
   Bits      Field               Meaning
   ========  ==================  ========================================================
   31        ``report_lost``     an earlier report was replaced before it could cross
   30        ``packet_dropped``  a configuration packet was discarded since the last report
   29 to 25  ``bin``             ``seed_bin`` of the frame
   24 to 17  ``pls``             ``seed_pls`` of the frame
   16 to 0   ``metric``          bits 19 to 3 of the frame's metric
   ========  ==================  ========================================================

The symbol domain holds one waiting report. A new report replaces a waiting
one and sets ``report_lost`` for the next word that crosses. Reports never
stall the symbols. The two flags are taken into a word when it starts to
cross, and are then cleared.

The crossing is a four-phase handshake. The symbol domain loads its data
register from the waiting report only while its request and the
synchronized acknowledge are both low, and then raises the request. The
report domain, seeing the synchronized request high while its acknowledge is
low and ``rpt_valid`` is low, copies the data register into ``rpt_data``,
raises ``rpt_valid`` and raises the acknowledge. The request falls when the
acknowledge is seen, and the acknowledge falls when the request is seen low.
``rpt_valid`` falls when the word transfers. A processor that holds
``rpt_ready`` low keeps the crossing busy, and later reports then replace
each other in the symbol domain.

Reset
-----

Each reset is asserted asynchronously and released on the second rising edge
of its own clock after the pin rises. ``test_mode`` high passes the pins
straight through.

.. table:: Reset of one domain alone

   ===============  ==========================================================================
   Reset            Outcome
   ===============  ==========================================================================
   ``rst_sym_n``    The line, the windows, the peak search, the decoder, the configuration
                    (back to ``n = 0``, a threshold of 4,000 and ``pls_unturned = 0``), the
                    waiting report and both flags are cleared. ``in_ready`` and
                    ``out_valid`` go low, and the seed ports go to 0. The line refills
                    before ``out_valid`` rises again.
                    A report whose request was raised before the reset arrives whole or not
                    at all, because the data register has no reset, and the symbol domain
                    starts no new crossing until the acknowledge is low.
   ``rst_rpt_n``    ``rpt_valid`` and the acknowledge go low. The symbol domain runs on, and
                    reports made meanwhile replace each other. A report whose request is
                    still high after the reset is delivered again, so the last report before
                    the reset can arrive twice. A word in ``rpt_data`` that has not
                    transferred is lost if its request has already fallen, and no flag
                    marks it.
   ===============  ==========================================================================

No port takes a transfer while the logic behind it is in reset. The first
rising edge after the release can already take a transfer.

Shared resources
----------------

.. table:: Requests that meet on one resource

   ==========================================  ==================================================
   Requests                                    Outcome
   ==========================================  ==================================================
   configuration beat against a symbol         one input slot takes one beat, so they never meet.
                                               The order of tagged and untagged beats is the
                                               stream order.
   decoder reads against line accesses on      the line's write, window tap and output tap take
   segment D                                   fixed cycles. The decoder reads in the others and
                                               never delays the line.
   larger candidate against a running decode   within 120 lags of the open candidate, a strictly
                                               larger metric restarts the decoder on the new lag.
                                               A tie keeps the earlier lag.
   new candidate against a closed one          a closed candidate keeps its frozen seed until its
                                               symbol leaves, eight lags later. The next candidate
                                               opens at the earliest one lag after the close.
   new report against one not yet read         the newest report waits, replacing an older
                                               waiting one, and the next word that crosses
                                               has ``report_lost`` set.
   second packet against one not yet swapped   the second packet is discarded and flagged.
   ==========================================  ==================================================
