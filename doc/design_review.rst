Skarn-FSYNC design review
=========================

The plan was reviewed twice before design work, each time by working
concrete cases through it and recomputing its budgets. Every case below
showed a fault in the plan as written. The fix is now part of the
specification, and the last column names the test or run that covers it.

First review
------------

.. table:: Findings of the first review

   ==  ================================================================  ========  ===============================================  ==========================================
   #   Failing case                                                      Severity  Fix                                              Covered by
   ==  ================================================================  ========  ===============================================  ==========================================
   1   Derotating the PLS at the bin centre only. At 1/64 cycle per      high      The decoder estimates the residual frequency     bench run ``offsets`` (bin centre,
       symbol from the centre the phase turns a whole turn over the 64             from the two SOF halves and derotates at the     +-1/128, +-1/64), seed and PLS code
       PLS symbols, and the correct codeword correlates to zero.                   refined frequency.                               checked against the model
   2   +0.25 and -0.25 both fall into bin -8. At +0.24, derotating at    high      At bin -8 the decoder correlates the SOF at      bench run ``offsets`` (+-0.25, +-0.24)
       -0.25 leaves 0.49 cycle per symbol and the seed is wrong.                   both ends and keeps the larger. ``seed_bin``
                                                                                   is 5 bits, -8 to 8.
   3   A frame starting on an odd symbol spans 46 words of segment D,    medium    The decoder reads 46 words and drops the         bench run ``phase`` (even and odd starts)
       and 45 were read, so half of all frames lost a header symbol.               unused half words.
   4   Four pilot blocks need 65 slots, not 64, since a frame of S       low       Specification and model say 65 slots or more.    specification, model frame generator
       slots has floor((S-1)/16) blocks.
   5   After reset the taps read SRAM words never written: X metrics     medium    A fill count enables the peak search at 5,994    bench runs ``startup`` and ``reset_sym``,
       in simulation and 6,121 beats of power-up contents on silicon.              symbols and ``out_valid`` at 6,122, and          four-state run
                                                                                   restarts on a ``clk_sym`` reset.
   6   A false peak at lag L and the true one at L+20: the decoder,      high      One open candidate, replaced by a strictly       bench run ``peaks`` (false peak, equal
       busy with L, could not serve the true frame before its symbol               larger metric, which restarts the decoder. A     peaks)
       left, so a false tag went out with the true frame's seed.                   tie keeps the earlier lag.
   7   A ``clk_sym`` reset just before the report clock captures the     medium    The report data register has no reset and        bench runs ``reset_sym`` and
       data clears it under the capture. A ``clk_rpt`` reset after a               loads only while request and acknowledge are     ``reset_rpt``
       read but before the acknowledge crossed delivers it twice.                  both low. The second delivery is specified.
   8   A new scrambling code needs up to 268,045 single steps, so        medium    Shadow table filled by a 512-step jump and       bench run ``config`` (n = 262,141 between
       frames within 47,615 symbols of the packet were missed, and a               single steps, swapped with the threshold at      frames)
       table rewritten in place mixed two codes.                                   the first lag after the packet.
   9   At two cycles per transform the bin maximum lands at cycle 21,    high      SOF to P3 taps one symbol nearer the input and   RTL assertion ``metric_latency`` (cycle 13
       against the limit of 18.                                                    P4 first. The windows still reach the sums in    at two cycles, 16 at one); the twelve
                                                                                   order, so one set of sums is enough.             bench runs at both settings
   10  The bins unit was costed at 6,000 cells, but 32 squarers, fast    medium    Estimate raised to 8,500 and the total to        cell count per unit at the first synthesis
       accumulators and a 16-way maximum need 8,000 to 10,000.                     37,500.
   11  The SRAM blocks met4 over most of its width and has port-0 pins   high      met4 straps stop at the macro halos, and met5    floorplan and grid run, sign-off grid and
       on met4, so north-south met4 straps short to it.                            crosses the macros and joins their met4 rails.   routing checks
   12  The clock budget counted the trunk only. From the pin to an       medium    The budget runs from the pin to the worst sink   clock tree run, insertion and skew
       east channel corner the plan's own rates give 4.15 ns against               with repeaters every millimetre and leaf-level   measured at ss by the project's script
       3.8 ns.                                                                     gates, 3.4 ns in total.
   ==  ================================================================  ========  ===============================================  ==========================================

Second review
-------------

.. table:: Cases of the second review

   ==  ================================================================  ========  ===============================================  ==========================================
   #   Failing case                                                      Severity  Fix                                              Covered by
   ==  ================================================================  ========  ===============================================  ==========================================
   1   A second configuration packet 100 symbols after the first. The    high      The input never stalls on a packet. A packet     bench run ``config`` (second packet within
       plan refused it until the first was swapped in, but the swap                that completes while another waits is            5,994 symbols), ``report`` (flag)
       needs 5,894 more symbols queued behind it, so the input hung                discarded and flagged in the next report.
       for good.                                                                   Packets must be 5,994 symbols apart.
   2   QPSK 13/45 is PLS code 133, which a 7-bit ``seed_pls`` cannot     high      ``seed_pls`` is 8 bits, and the decoder tries    bench run ``phase`` (code 133 and a
       carry. Its low bits alias to QPSK 1/4, and a decoder of the                 both values of the eighth bit with the           DVB-S2 code)
       128 older codewords never finds it.                                         DVB-S2X header code.
   3   The swap-and-negate product turns every SOF term by 45 degrees,   medium    ``seed_corr`` is the correlation with the true   bench runs ``phase`` and ``offsets`` (seed
       so a clean frame gave a seed phase of 45 degrees instead of 0.              conjugates, ``C (1 - j)``, and its phase         checked against the model), model check
                                                                                   applies at the tagged symbol.                    of the seed phase
   4   A pending lag L and a larger peak at L+127. Whether L left with   high      A candidate closes after lag L+120, so later     bench runs ``peaks`` (L and L+127 both
       its tag before the comparison depended on ``out_ready``, so the             lags open a new one. The tag and seed are        tagged) and ``stalls``
       tags changed with back-pressure.                                            frozen before the symbol is offered.
   5   The processor holds ``rpt_ready`` low for longer than a frame.    medium    Reports never stall the symbols. The newest      bench run ``report``
       The plan did not say whether a new report is dropped, replaces              waiting report replaces an older one, and the
       the waiting one or stalls the input.                                        next word that crosses has ``report_lost``.
   6   A ``clk_sym`` reset 10 ns after the request rose clears the       medium    A report in flight at a ``clk_sym`` reset is     bench run ``reset_sym`` (reset before and
       request before the report clock samples it, so the promised                 specified to arrive whole or not at all.         after the request is sampled)
       report never arrives.
   ==  ================================================================  ========  ===============================================  ==========================================

Review of the two-cycle schedule
--------------------------------

The schedule at two cycles per transform was reviewed before it was built
into the default, by working cases through the requirements and the
specification alone. The schedule's own figures held: the metric at cycle
13, ten cycles per lag, and bit-exact sums. The faults were in what the
specification left unsaid about lags whose metric arrives after the next
symbol.

.. table:: Cases of the review of the two-cycle schedule

   ==  ================================================================  ========  ===============================================  ==========================================
   #   Failing case                                                      Severity  Fix                                              Covered by
   ==  ================================================================  ========  ===============================================  ==========================================
   1   At full rate the metric of the lag before a packet's first lag    medium    The threshold, the lag number and the judge      specification (Latency); the RTL takes the
       arrives after the 5,994th symbol, so the text let the new                   flag are taken at cycle 2 of the lag and travel  fields at lag start (``fsync_bins``);
       threshold judge it, and with an input gap the old one did.                  with it, so the new threshold starts exactly     bench run ``config``
                                                                                   with the first lag after the packet.
   2   After a reset, lag -1 (holding an unwritten SRAM word) has its    medium    The first lag judged is lag 0, by the flag       specification (Latency); bench run
       metric after the 5,994th symbol at full rate, and "the search               taken with the lag, not by the fill count at     ``startup`` and the four-state run
       starts once 5,994 symbols are in" admitted it.                              metric time.
   3   A second packet between the 5,993rd and 5,994th symbols: with     low       A packet waits until its last swap, so the       specification (Pipeline); bench run
       blocks 1 to 3 swapped a symbol early, whether the first still               second is discarded and flagged.                 ``config``
       waited was undefined.
   4   Segment spans and the swap time were given for one transform per  low       Segment A spans 1,439 symbols and D 1,659 at     specification (Memories, Budgets)
       cycle only.                                                                 two cycles; both fit their rings.
   5   With the sums split over two banks, a maximum that reduced each   low       The maximum compares the sums in bin order,      specification (Pipeline); bench run
       bank first could give a tie between bins 2 and 4 to bin 4.                  whichever bank holds them.                       ``config``
   ==  ================================================================  ========  ===============================================  ==========================================

Review of the power plan
------------------------

The clock gates added for power (specification, Power) were reviewed by
working cases through the requirements, the specification's power section
and the RTL alone. No gate drops a write, a read or a load, and no register
differs from the ungated design in a cycle in which it is read. The SRAM
gates give the macros the edges they had for every access, back to back
included, and scan shift reaches every register and macro through the test
enable. The first case below was found while the gates were built, before
the review, and the last four in the builds of the gated netlists after it.

.. table:: Cases of the review of the power plan

   ==  ================================================================  ========  ===============================================  ==========================================
   #   Failing case                                                      Severity  Fix                                              Covered by
   ==  ================================================================  ========  ===============================================  ==========================================
   1   The threshold's gate opens only at the swap, and the testbench's  high      Every gate of registers with an asynchronous     all 16 bench runs of each grade; before
       simulator starts in two states with the reset already low, so               reset also opens while the reset is asserted,    the fix 7 of 16 failed with false tags
       no reset edge came. The threshold kept 0 and every frame start              so they take it on the clock as before.
       with noise was tagged.
   2   The seed ports' gate, older than the power work, stays closed in  low       Its enable also takes the reset.                 a run of the RTL with a random start and
       reset. With a random start and the reset held low from time                                                                  the reset low from time zero; the bench
       zero the ports read 29, 37,817, 2,334 and 177 after the release,                                                             starts with the reset high and passed
       where the interface gives 0.                                                                                                 before
   3   In ``fsync_fast`` segment D is read twice in ten cycles, so its   medium    The table gives 0.025 to 0.10 for read data and  power table of the release run (share of
       read data registers load in 0.10 of the cycles and its address              0.15 to 0.3 for D's address.                     cycles in which each group is clocked)
       gate opens in 0.30, against 0.03 to 0.06 and 0.1 to 0.2 in the
       table.
   4   The bin maximum (112 registers) loaded in every cycle and now     medium    The specification names the bin maximum beside   bench runs (every metric is checked
       holds between lags, so it too differs from the ungated design,              the decoder's datapath, and says that both are   through the tags and reports); sign-off's
       where the text named only the decoder's datapath.                           read only in cycles where they agree.            rtl and equiv checks on the netlists
   5   The power table of release 1.1 added up to 108.93 and 130.71 mW   low       A row for the top-level gates and synchronizers  specification (Power)
       against totals of 109.03 and 130.82, and the saving counted the             (0.09 and 0.11 mW), and the saving counted at
       macros' leakage, which no gate removes.                                     2.21 mW a macro.
   6   The window addresses of segments A to C and segment D's address,  medium    D's address is a register of its own             sign-off's rtl check on the build of
       on two gated clocks, shared one array. Sign-off's reading of the            (02c6299).                                       005adb6, both grades
       RTL kept it as a memory with two write clocks and stopped
       with an error in both grades.
   7   With the read data gate's enable inverted or held at 1, the       medium    None in the design. The bench and sign-off's     bench runs on ``tb/sram_macro.v``: all
       bench still passes: the kit's SRAM model holds ``dout0`` while              simulations use a model of the macro of our      twelve runs of each grade fail on one-bank
       its clock is gated, so a register that loads in other cycles                own, which shows the complement of the last      copies of both mutants (c3a1cbb). Sign-
       still holds the right word when it is used.                                 word outside the read window (specification,     off's mutation runs of release 1.2 catch
                                                                                   Read window).                                    them (0 and 101, 0 and 100), with 30 of 30
                                                                                                                                    and 19 of 20 caught in each grade and
                                                                                                                                    99.5% of lines covered
   8   A netlist that starts from a random state raised ``rpt_valid``    medium    None in the design. The bench reads no output    ``tb/reset_faults.sh`` in CI, both grades,
       at time 0, before the power-on reset, and the bench's report-               before a rising edge of its domain's clock has   and sign-off's gate-level runs of release
       reset process took it as an offered word. The final netlist of              passed with the reset low, and its stimulus      1.2 from seeds 1 to 3 and all ones
       ``fsync`` failed ``reset_rpt`` from seed 3 in the build of                  reacts to outputs only once the domain is
       005adb6.                                                                    released (79385e8).
   9   The met3 pads of the rail via stacks stand 2.39 um apart along    medium    Along the east run, the rail at the top of the   own clock check and trunk route by layer
       each met4 strap, and the double-width trunk needs 0.6 um of                 repeaters' row has no via stacks except within   on the layouts of release 1.2 (its run
       space on each side, of which the best met3 track leaves 0.55.               20 um of a repeater, which frees four met3       record), sign-off's ir check
       The router jogged to met4 at every strap (518 and 533 ohms a                tracks (edfca27). The static IR drop is
       segment) or led 500 um of ``fsync_fast``'s second segment on                measured again.
       met1 (1,112 ohms), and the trunk segment missed its 1.3 ns
       budget by 7 and 27 ps.
   ==  ================================================================  ========  ===============================================  ==========================================

Review of the PLS turn
----------------------

The PLS turn of release 1.3 (specification, Header decoder) was reviewed in
the same way before its RTL was written, from the requirements, the
specification of release 1.2.1 and the change. The review counted the
decoder's cycles against the delay line's own use of segment D in both
grades, and decoded every code on clean headers at every bin with both
settings of ``pls_unturned``. The last row came from the first synthesis of
the change.

.. table:: Findings of the review of the PLS turn

   ==  ================================================================  ========  ===============================================  ==========================================
   #   Failing case                                                      Severity  Fix                                              Covered by
   ==  ================================================================  ========  ===============================================  ==========================================
   1   ``fsync_fast``, a frame at bin 8 (two trials) on an odd lag at    medium    Bound of 500 cycles from the worst decode        RTL assertion ``busy_bound`` in every
       full rate: release 1.2.1 takes 398 cycles and the turn pass 88              measured on frames at bin 8 moved to odd lags    bench run of both grades; the worst
       more, so the decoder is still busy at 480. The cases hold no                (478 at one transform per cycle, 451 at two),    decode of 478 cycles came from a probe
       such frame, so a bound from measured runs could sit too low.                with 100 cycles to the candidate's close         of the cases shifted by one symbol
   2   A bound above 511 does not fit the 9-bit ``elapsed`` counter:     medium    500 fits 9 bits.                                 RTL assertion ``busy_bound``
       ``9'd560`` is 48, and the assertion would fire in every decode.
   3   The turn pass through the fine pass's load path starts the        medium    The turn pass starts its phase at 26 F (90 F     bench run ``phase``: codes 128 to 255 at
       phase at 0 and the symbol counters at 0. At bin 3 the PLS are               less 64 F) and both symbol counters at 26.       random carriers, bins -8 to 7; the
       then derotated 157.5 degrees off, and code 128 reads as 130.                                                                 ``search`` run's turned frames
   4   Stopping the Hadamard transform while the maximum search runs     medium    ``magnitude`` and ``negative`` run on the        bench run ``phase``, codes 76 and 78: a
       on: T(25) of hypothesis (0,0) is never compared and T(26) is                transform's own gated clock, the best value      search that runs on through the pause
       taken as index 25, so code 44 reads as 76 and 78 is lost.                   stays across the pass, and the feed resumes      decodes 78 as 198 and fails it; RTL
                                                                                   at count 66.                                     assertion ``turn_feed``
   5   The change quoted the turned points as the DVB-S2 mapping, so a   low       The specification gives the points of codes      ``check_model``: every header symbol of
       generator written from it would turn the SOF as well.                       128 to 255 as those of DVB-S2 times ``j``.       the 256 codes against GNU Radio's points
   6   At two cycles per transform the pilot blocks 1 to 3 swap one      low       The bit swaps with the threshold and block 4.    bench run ``phase``: a frame on the lag
       symbol before block 4 and the threshold, so "the same moment"                                                                before the first packet, in both grades
       let a frame on the lag before the packet take the new bit.
   7   Decode time, read count, packet and reset tables and the unit     low       Specification, interface description and unit    these documents
       contracts of release 1.2.1 no longer hold.                                  contracts updated.
   8   Forming ``soft'`` in the shared multipliers, with the operands    medium    The turn pass starts its phase a quarter turn    the ECO's netlist edits: 322 new cells in
       swapped and subtracted, changes the next state of all four                  on (``t + 64``), so the derotator's quadrant     ``fsync`` and 330 in ``fsync_fast``; the
       product registers. On the routed database that replaced their               gives ``soft'`` and the multipliers form the     sign-off goals on the ECO's size
       whole cones: 1,578 new cells and 2,174 removed in ``fsync``.                same products in every pass.
   ==  ================================================================  ========  ===============================================  ==========================================

The review found no fault in the decode rule itself: on clean headers every
code decodes right at every bin, with both settings of ``pls_unturned``, and
the turned soft value has the sign of the unturned one. The turn pass's
reads, a configuration swap between a candidate's lag and its decoder start
or during its decode, a restart on a better lag in each phase of the decode,
and a reset of either clock during the decode were worked through without a
fault, and the bench runs ``phase``, ``search``, ``reset_sym`` and
``reset_rpt`` hold such cases. The change adds 7 registers in ``fsync`` and
8 in ``fsync_fast``.
