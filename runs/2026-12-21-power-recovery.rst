Power recovery: gated SRAM clocks and register groups
=====================================================

This record covers the power work of release 1.2 in both grades: the
measurement of release 1.1, the clock gates added to the RTL, the changes to
the clock tree, the ECO, the RTL and an own check that the layouts of the
gated netlists called for, and the figures of the last build. That build
is one ``make signoff`` in a clean clone of commit 005adb6 with an empty
build folder, both grades side by side (about 90 minutes on 15 cores, with
other jobs beside it at first); its own checks were then run again with the
scan port check of 8ce956e. Release 1.2 was not made: ``fsync`` ends with
one bench item open (below), and the release runs were not started.

Every power figure here is sign-off's, at tt (25 C, 1.80 V), on the sign-off
workload: the testbench's sustained run at the full symbol rate, a symbol
every ten cycles in ``fsync`` and every five in ``fsync_fast``, with the
activity of the routed netlist and sign-off's extraction. Each figure counts
the 8 x 5 mW that the limits assume for the SRAMs on top of their Liberty
power. All are estimates, because the SRAM view is typical only and charges
the same energy on every edge of ``clk0``, and the activity comes from a
simulation without cell delays, which leaves glitches out.

.. table:: Power on the sign-off workload at tt, mW (estimates)

   ==============  ===========  =====================  =====
   Grade           Release 1.1  Build of 005adb6       Limit
   ==============  ===========  =====================  =====
   ``fsync``       109.03       84.54                  90.0
   ``fsync_fast``  130.82       108.66                 112.0
   ==============  ===========  =====================  =====

.. table:: Sign-off of the build of 005adb6

   ==============  ==================================================================
   Grade           Verdict
   ==============  ==================================================================
   ``fsync``       SIGNOFF FAIL: 28 passed; failed gatesim (23 of 24 items), which
                   ``tb/pending`` now lists, so the same run reads SIGNOFF OPEN
   ``fsync_fast``  SIGNOFF PASS: 29 passed, and every own check passes
   ==============  ==================================================================

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2571 s
           fail final/test=reset_rpt,design_source=fsync_grade.sv: fails from seed3: BENCH FAIL:
           report word 4d464a7c, expected rpt.hex record 0: 3c26091d (reset_rpt, at 0.1 ns)
   PASS  mutants      2 of 2 items passed, 2792 s
           note: survivor 0 (all): rtl/fsync_sram.sv:51: u_line.g_segment[2].g_bank[1].sram.reading inverted
           note: survivor 30 (all): rtl/fsync_hdr.sv:508: u_hdr.x_saved[10] inverted
           note: survivor 101 (control): rtl/fsync_sram.sv:51: u_line.g_segment[1].g_bank[0].sram.reading stuck at 1
           note: survivor 102 (control): rtl/fsync_hdr.sv:402: u_hdr.v_valid is never reset
   SIGNOFF FAIL fsync (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

.. image:: images/power-recovery.png
   :width: 600
   :alt: Routed fsync of the build of 005adb6, SRAMs in two rows of four around the central channel

Before the change
-----------------

Release 1.1 (commit 4b5ceca) was measured from its sign-off run's instance
table (``power/instances.tsv``) and activity annotation. The split by unit is
the specification's (Power); the split by kind is that of the integration
notes of release 1.1. In the netlist of ``fsync`` 9,899 flops stood in nine
scan chains, 766 of them enable flops outside any gate, behind 21 clock
gates. Each SRAM was clocked in every cycle and selected in 5% of the
cycles in ``fsync`` (segment D 7.5%) and in 10% in ``fsync_fast`` (D 15%),
and 1,195 registers on the free clock (1,230 in ``fsync_fast``) took new
data in at most a few percent of the cycles.

What the view and the workload show and do not show:

* The SRAM view charges 13.8 pJ on each edge of ``clk0`` whether the port is
  selected or not, reading or writing. It shows what a gate on the clock
  saves, as it counts edges, but it cannot tell a read from a write or an
  idle edge from an access, and it is typical only. The SRAM saving below
  is therefore as the view counts it, and an estimate.
* The activity of each register's clock and data pins shows the share of
  cycles in which it is clocked and in which it takes new data. The
  workload has one traffic pattern: it cannot show how often the decoder
  works under other frame rates, scan shift power, or the configuration
  and reset phases of a real link, which take almost no cycles in it.
* The split by cell kind cannot tell clock buffers that repair put on data
  nets from the tree; at release 1.1 these were about 0.46 mW of the clock
  figure of ``fsync``.

What changed
------------

.. table:: Commits

   ========  ================================================================
   Commit    Change
   ========  ================================================================
   ddf952a   power table by unit and kind, with the load share of each register
             group and SRAM (``make power-table``)
   f2a649d   SRAM clocks gated by their port's select; read data and line
             address registers on gated clocks
   e9260b1   decoder datapath on a clock gated by busy, start and the words in
             flight
   991108a   bins: lag fields, candidate and bin maximum on gated clocks
   d4c5333   configuration: generator, packet, swap and threshold registers on
             gated clocks
   781f33a   top and report: symbol, sequence, output buffer and report words
             on gated clocks
   e650902   seed ports' gate also open in reset (finding of the review)
   a187cc8   each grade's released outline set in its settings
   05b972a   clk_sym trunk in three segments behind an inverter at the pin,
             tree slew aim 0.2 ns
   c3c9f14   ECO: a gate that a diode did not mend gets its buffer halfway
             along the net
   02c6299   segment D's address register apart from the window addresses
   005adb6   ECO: a gate that a diode did not mend gets more diodes, one for
             every 150 of its excess ratio
   8ce956e   scan port check: bufinv passes a chain's data on
   ========  ================================================================

The gates, their enables and the share of cycles in which each opens are
in the specification (Power); the review of that plan, with its five cases,
is in the design review.

First layouts of the gated netlists
-----------------------------------

Two builds of the gated netlists came before the release build, and each
showed a fault that a commit above fixes.

The first, with the trunk of release 1.1 (two segments of about 1.2 mm and
a clkbuf_16 at the pin), drew 85.62 mW in ``fsync`` and 110.59 mW in
``fsync_fast``. In ``fsync`` sign-off's electrical check failed: the router
had led the east trunk segment partly through met2 and met1 at default
width (1.74 kOhm against 0.97 kOhm at release 1.1), and the last trunk
inverter's input slew was 0.567 ns against the 0.5 ns limit. In
``fsync_fast`` the own clock check read 4.063 ns of insertion against the
3.8 ns limit: the tree builder had reached the registers with only 342
buffers. A corridor along the trunk, with half of met3 and met4 kept from
other nets at global routing, left the route as it was, and was dropped.

On the placements of the gated netlists, the own clock check on the clock
stage's database (placement-estimated wires) gave:

.. table:: Clock stage of the gated netlists, slew aim 0.2 ns, in ns

   =================================  ==================  ==================
   Trunk                              ``fsync``           ``fsync_fast``
   =================================  ==================  ==================
   two segments, clkbuf_16 at pin     1.182, 3.179        1.242, 3.182
   three segments, clkinv_16 at pin   1.130, 3.120        1.190, 3.123
   four segments, clkbuf_16 at pin    1.282, 3.271        1.337, 3.270
   =================================  ==================  ==================

Each pair is the arrival at the tree's first level and at the latest sink.
Three segments came first and bound the slew of a poor route, so they were
taken (05b972a). The inverter at the pin loads ``clk_sym`` with 38 fF of
cell input where the clkbuf_16 had 7.5 fF.

The second build, of 05b972a in a clean clone, drew 83.84 mW in ``fsync``,
passed every own check there (insertion 3.364 ns, skew 0.347 ns, all four
stage margins met), and found two faults:

* Sign-off's rtl check stopped with an error in both grades: the window
  addresses of segments A to C and segment D's address, on two gated
  clocks since f2a649d, shared one array, which its reading of the RTL kept
  as a memory with two write clocks that it could not map. 02c6299 gives
  D's address a register of its own; the registers and their loads are as
  before, and the testbench passes in both grades.
* In ``fsync_fast`` one net broke the met4 antenna rule (3,815 against
  3,482). The ECO had put a diode at its gate, then a buffer beside the gate
  when the rerouted net was over again, then a diode and a buffer at that
  buffer's input: a buffer beside a gate only moves the end of a long met4
  run onto its own input. c3c9f14 puts the buffer halfway between the
  driver and the gate. On the same routed databases the changed ECO ended
  with no gate pin over a limit by its own check in both grades, where the
  old one had left this one. In the third build, of c3c9f14 with 02c6299,
  the ECO again ended with one gate pin over a limit in each grade: on nets
  with many loads the buffer halfway along the net left the met4 where it
  was (4,769 against 3,661 in ``fsync``), and sign-off's antenna check
  failed in both. 005adb6 gives such a gate one diode for every 150 of its
  excess ratio, and one to spare (each diode raised the allowed ratio by
  174 to 178). On the third build's routed databases the ECO then ended with
  no pin over a limit, and sign-off's antenna check passed on both (run with
  ``--only antenna``). That ECO is the last build's.

The trunk's route
~~~~~~~~~~~~~~~~~

In the second build the global router's guides of the second segment lay
on met3, but the detailed router laid 427 um of its 817 um on met1 in
``fsync`` (217 um in ``fsync_fast``), in runs between met3 pieces of about
23 um. In the last build the same segment is all met3 in ``fsync`` (811 um)
and has 494 um on met1 in ``fsync_fast``. The met3 pieces end near the met4
straps, which stand every 13.6 um and join the met1 rails through via stacks
with pads on met3; we take these to be what the double-width trunk could not
pass, but did not confirm it. With segments of about 820 um the slew stayed
within the limit in both builds: sign-off's electrical check passed, and its
worst slew at ss was 0.34 ns, at SRAM address pins. A trunk kept on met3
would need the via stacks thinned along its row, which was not tried.

Measured on the last build
--------------------------

.. table:: Figures of the build of 005adb6 (sign-off, own checks and synthesis)

   ====================================  ==================  ==================
   Figure                                ``fsync``           ``fsync_fast``
   ====================================  ==================  ==================
   Cells, synthesized                    37,759              45,318
   Setup slack at ss, func and shift     +1.124, +21.850 ns  +0.885, +21.538 ns
   Hold slack at ff, both modes          +0.136 ns           +0.133 ns
   Clock-pin slew at tt                  115 ps              130 ps
   clk_sym insertion and skew            3.457, 0.409 ns     3.400, 0.401 ns
   Early-derate spread (not judged)      0.699 ns            0.687 ns
   Net capacitance, total                -0.8%               -1.3%
   Nets within 15%                       92.7%               93.4%
   200 worst paths, worst                +1.7%               +2.2%
   Static IR drop, worse rail            0.026%              0.027%
   Mutants, all and control              93.3%, 90.0%        93.3%, 90.0%
   Power on the workload                 84.54 mW            108.66 mW
   ====================================  ==================  ==================

Setup slack and power are estimates, because the SRAM's views are typical
only. Both outlines are the released ones (5,943,903 and 6,115,169 um2 by
sign-off), set in the settings.

Power by unit and by kind
~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-table`` grouped sign-off's power of each instance by the
instance's first hierarchy name and by cell kind. Release 1.1's split by
unit is that of the specification (Power), where the other units are
``u_corr``, ``u_hdr``, ``u_cfg`` and ``u_report``, and its split by kind that of
release 1.1's integration notes; the instance table of release 1.1 itself is
no longer on this machine, so the table below does not cross the two for
release 1.1.

.. table:: Power by unit, mW (estimates)

   ================================  =========  =========  ==============  ==============
   Part                              ``fsync``  ``fsync``  ``fsync_fast``  ``fsync_fast``
                                     1.1        005adb6    1.1             005adb6
   ================================  =========  =========  ==============  ==============
   SRAMs, Liberty (8 macros)         17.83      1.15       17.84           2.14
   clock tree outside the units      13.65      10.46      16.60           12.53
   ``u_fft16``                       11.11      11.30      19.12           19.33
   ``u_bins``                        7.19       6.47       10.41           9.58
   logic without a unit name         7.35       6.24       11.12           12.06
   ``u_line`` without the SRAMs      5.01       4.09       7.15            6.34
   the other units                   6.79       4.69       8.47            6.51
   top-level gates, synchronizers    0.09       0.15       0.11            0.18
   SRAMs, assumed                    40.00      40.00      40.00           40.00
   total                             109.03     84.54      130.82          108.66
   ================================  =========  =========  ==============  ==============

.. table:: Power by kind, mW (estimates; ``make power-split``)

   ========================  =========  =========  ==============  ==============
   Kind                      ``fsync``  ``fsync``  ``fsync_fast``  ``fsync_fast``
                             1.1        005adb6    1.1             005adb6
   ========================  =========  =========  ==============  ==============
   clock network             19.38      16.96      22.70           19.77
   registers                 17.13      12.55      26.23           21.63
   combinational logic       14.69      13.88      24.05           25.12
   SRAMs, Liberty            17.69      1.01       17.70           2.00
   SRAMs, assumed            40.00      40.00      40.00           40.00
   leakage                   0.14       0.14       0.14            0.14
   total                     109.03     84.54      130.82          108.66
   ========================  =========  =========  ==============  ==============

.. table:: Power of ``fsync`` in the build of 005adb6 by unit and kind, mW (estimates; Liberty power, without the assumed SRAM power)

   ==============================  ==============  ==========  ======  =====  ======
   Part                            clock network   registers   logic   SRAM   total
   ==============================  ==============  ==========  ======  =====  ======
   ``u_fft16``                     0.06            6.58        4.67    0      11.30
   clock tree outside the units    10.46           0           0       0      10.46
   ``u_bins``                      0.85            3.28        2.34    0      6.47
   logic without a unit name       0               0.08        6.16    0      6.24
   ``u_line``                      2.55            1.47        0.07    1.15   5.23
   ``u_corr``                      1.25            0.73        0.64    0      2.62
   ``u_hdr``                       0.88            0.24        0.00    0      1.12
   ``u_cfg``                       0.75            0.04        0.01    0      0.79
   ``u_report``                    0.04            0.12        0       0      0.15
   top-level gates, resets         0.13            0.01        0       0      0.15
   total                           16.96           12.55       13.89   1.15   44.55
   ==============================  ==============  ==========  ======  =====  ======

.. table:: Power of ``fsync_fast`` in the build of 005adb6 by unit and kind, mW (estimates; Liberty power, without the assumed SRAM power)

   ==============================  ==============  ==========  ======  =====  ======
   Part                            clock network   registers   logic   SRAM   total
   ==============================  ==============  ==========  ======  =====  ======
   ``u_fft16``                     0.08            11.56       7.70    0      19.33
   clock tree outside the units    12.53           0           0       0      12.53
   ``u_bins``                      0.30            5.20        4.07    0      9.58
   logic without a unit name       0               0.11        11.95   0      12.06
   ``u_line``                      3.33            2.88        0.13    2.14   8.48
   ``u_corr``                      1.74            1.44        1.25    0      4.43
   ``u_hdr``                       0.89            0.26        0.01    0      1.16
   ``u_cfg``                       0.71            0.05        0.01    0      0.77
   ``u_report``                    0.04            0.12        0       0      0.15
   top-level gates, resets         0.16            0.01        0       0      0.18
   total                           19.77           21.63       25.12   2.14   68.66
   ==============================  ==============  ==========  ======  =====  ======

The SRAMs' Liberty power fell by 16.7 mW in ``fsync`` and 15.7 mW in
``fsync_fast``, as the specification expected (16.7 and 15.7 mW): it is as
the view counts it, the same energy on every edge of ``clk0``, so this
saving is an estimate. The clock network fell by 2.4 and 2.9 mW and the
registers by 4.6 mW in each grade. Logic without a unit name rose by
0.9 mW in ``fsync_fast``, which we did not trace further. The
transform, whose registers load in every cycle, is as it was.

Registers and SRAMs
~~~~~~~~~~~~~~~~~~~

Of the 9,899 flops of ``fsync`` 7,596 are now behind a clock gate (7,633 of
11,292 in ``fsync_fast``), and 262 enable flops remain, none on the free
clock: at release 1.1, 766 enable flops stood outside any gate, behind 21
gates. Sign-off's activity gives each SRAM's clock and select:

.. table:: Share of workload cycles in which each SRAM's clk0 sees an edge and its port is selected

   ===========  ==================  ==================
   Segment      ``fsync``           ``fsync_fast``
   ===========  ==================  ==================
   A, B, C      0.049 to 0.051      0.098 to 0.101
   D            0.074 and 0.076     0.148 and 0.152
   ===========  ==================  ==================

Each macro's clock now sees an edge only in the cycles in which its port is
selected, where at release 1.1 it saw every edge. The largest register
groups that still load in every cycle are the transform's and the bins'
(192 to 384 flops each, 0.6 to 2.0 mW), and the window and correlator
registers load in one cycle of ten (``fsync``).

Clock tree
~~~~~~~~~~

.. table:: clk_sym from the pin to the latest sink, at ss with the late derate, on sign-off's extraction (``make check-clock``), in ns

   ============================  =======  =========  ==============
   Segment                       Budget   ``fsync``  ``fsync_fast``
   ============================  =======  =========  ==============
   pin and trunk to the tree     1.3      1.307      1.327
   tree to the leaf clusters     1.9      1.649      1.579
   leaf clock gate copy          0.5      0.501      0.494
   total                         3.7      3.457      3.400
   ============================  =======  =========  ==============

Insertion (3.457 and 3.400 ns, limit 3.8) and skew (0.409 and 0.401 ns,
limit 0.7) pass, and the total is within its budget, but the trunk segment
is over its 1.3 ns budget by 7 ps in ``fsync`` and 27 ps in ``fsync_fast``,
and the leaf gate copy of ``fsync`` over its 0.5 ns by 1 ps. Of each trunk
segment, the last inverter's drive of the tree's root net takes 0.33 and
0.37 ns on the extracted wires. These misses are listed, and the budgets
are as they were. The early-derate spread, not judged, is 0.699 and 0.687 ns
(0.698 and 0.667 at release 1.1); the earliest sinks are now the read enable
register of an SRAM (``fsync``) and a bin register (``fsync_fast``), no
longer the SRAM clock pins.

Stage margins
~~~~~~~~~~~~~

.. table:: Worst func setup slack at ss between stages and the margin that each stage keeps (``make check-margins``), in ns

   ===============  ======  ==========================  ==========================
   Stage            Margin  ``fsync``: from, to, fall   ``fsync_fast``: fall
   ===============  ======  ==========================  ==========================
   place            0.30    +0.802, +0.628, +0.174      +0.187
   cts              0.20    +0.810, +0.809, +0.001      -0.033
   global route     0.10    +0.810, +1.022, -0.212      -0.231
   detailed route   0.00    +1.021, +1.124, -0.103      -0.095
   ===============  ======  ==========================  ==========================

All four margins hold in both layouts, so none was reset.

Open after this build
---------------------

* ``fsync``'s gate-level run ``reset_rpt`` on the final netlist fails from
  one of its four starts (random state, seed 3); seeds 4 to 8 pass when
  run by hand. A probe of the same run showed ``rpt_valid`` rising at time
  0, before the power-on reset at 1 ns: the port's output buffer, added in
  layout, followed its flop's random start. The bench's report-reset process
  waits for ``rpt_valid`` to rise and 0.1 ns later takes the word as
  offered, so it took a word that the block never sent (4d464a7c, the
  random start of ``rpt_data``), and every later word counted one place
  behind. The fix is in the bench (watch ``rpt_valid`` only after the
  power-on reset); the testbench is locked, so the item is listed in
  ``tb/pending``, and the grade reads SIGNOFF OPEN with it.
* Four mutants survive in each grade: the read data gate's enable inverted
  or held at 1, which the kit's SRAM model hides since it holds ``dout0``
  while its clock is gated; bit 10 of the decoder's saved x, which no case's
  second trial uses; and the lost reset of ``v_valid`` known since release
  1.0. The first two need bench changes, listed in ``tb/pending``.
* The trunk and leaf segment budgets above.
* Release 1.2: not made in this session.

Not checked
-----------

The project's own equivalence job was not run on the final netlists. No
proof compares the gated RTL with the ungated RTL of release 1.1: sign-off's
equivalence compares the netlists with the gated RTL, and the bench runs
show the function.
Scan shift power and the power of other traffic than the workload's were
not estimated.
