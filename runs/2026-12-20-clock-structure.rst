Clock structure of clk_sym
==========================

Once the RTL moved to two cycles per transform (commits b6d4c09 and
0569251), the tap trees of clock inverters alone that commit 053a975 had
chosen put the latest ``clk_sym`` sink at 4.13 ns at the clock stage. The
stage's clock report gives this figure as the pin-to-sink delay at ss with
the late derate, on estimated wires. It is over the 3.8 ns insertion limit
before any wire is detail-routed. Later on 2026-12-20, between 053a975
(22:14) and 9bbfbdc (23:48), the clock stage was run again with different
trunks, tap-tree cells and leaf clusters. Those runs used settings changed in the working tree, and
none of their logs or reports was kept. Their figures survive only in the
comment above the clock-tree settings in ``flow/fsync/config.mk``, written
by commit 9bbfbdc, and in that commit's message ("the latest sink at the
clock stage moved from 4.13 to 3.51 ns with two cycles per transform"). The
rows of ``runs.csv`` therefore give 9bbfbdc as their commit:

.. code-block:: text

   # builder starts there. Latest sink at the clock stage, two cycles per
   # transform: three segments of inverters 3.74 ns, two 3.70 ns; a spine to two
   # sub-roots along the channel 3.91 ns; tap trees of clock inverters alone
   # 4.13 ns (0.05 ns better at one cycle per transform, so the choice follows
   # the netlist). Leaf copies of the clock gates drive at most six registers
   # within 60 um: 3.51 ns, against 3.70 ns with eight within 80 um and 3.56 ns
   # with four within 50 um; a slew aim of 0.15 ns gave 3.57 ns with eight and
   # 3.64 ns with six.

Cause and fix
-------------

Commit 053a975 made the tap trees of clock inverters alone because, at one
cycle per transform, the latest sink at placement came 0.05 ns earlier that
way (3.37 against 3.42 ns, from the commit message). With the two-cycle
netlist the same choice gave the latest of all the trials, 4.13 ns. The
trunk was then four clkinv_16 in three segments of about 825 um
(``CTS_TRUNK_SPACING`` 900), and the leaf copies of the clock gates drove up
to eight registers within 80 um.

Commit 9bbfbdc made four changes. The tap trees now use clock buffers and
inverters (``CTS_TREE_CELLS = all``). The trunk is a clkbuf_16 at the pin
followed by two clkinv_16 segments of about 1.2 mm (``CTS_TRUNK_SPACING``
1300). Each leaf copy of a clock gate drives at most six registers within
60 um (``CTS_GATE_SINKS`` 6, ``CTS_GATE_SPAN`` 60). The spine stays off
(``CTS_SPINE_LEVELS`` 0), because the builder balanced the two sub-trees
against each other and so made the tree later. The same commit added the
``CTS_MAX_SLEW`` setting, which is left unset. It is presumably the one the
slew-aim trials used, but that is not recorded.

.. table:: Trials at the clock stage, two cycles per transform (latest clk_sym sink, ss, late derate, estimated wires)

   ==============================================================  ============  =======================
   Structure tried                                                 Latest sink   Figure kept in
   ==============================================================  ============  =======================
   Tap trees of clock inverters alone (the settings of 053a975)    4.13 ns       9bbfbdc, config.mk
   Trunk of three inverter segments                                3.74 ns       9bbfbdc, config.mk
   Trunk of two inverter segments behind a clkbuf_16, copies 8/80  3.70 ns       9bbfbdc, config.mk
   Spine to two sub-roots along the channel                        3.91 ns       9bbfbdc, config.mk
   Leaf copies of six registers within 60 um (chosen)              3.51 ns       9bbfbdc, config.mk
   Leaf copies of four registers within 50 um                      3.56 ns       9bbfbdc, config.mk
   Tap-tree slew aim 0.15 ns, copies of eight / of six             3.57, 3.64    9bbfbdc, config.mk
   ==============================================================  ============  =======================

The comment gives each trial's figure but not the full settings it ran with.
The order in this table is a reading of the comment, not a record:
4.13 ns → 3.74 ns (clock buffers allowed in the tap trees) → 3.70 ns (two
segments) → 3.51 ns (six within 60 um). On that reading the spine (3.91 ns)
and the four-register copies (3.56 ns) are each measured against the 3.70 ns
and 3.51 ns trees.

Release build
-------------

The release build of 3841899 (its log and
its build folder, 2026-12-21) built the chosen structure. Its clock
stage gives the same 3.51 ns as the trial:

.. code-block:: text

   cts: 3 repeaters from the pin to each sub-root, sky130_fd_sc_hd__clkbuf_16 at the pin
   cts: repeater clk_sym_trunk_0 at (131.1 5.4)
   cts: repeater clk_sym_trunk_1 at (495.0 862.2)
   cts: repeater clk_sym_trunk_2 at (1718.1 862.2)
   cts: 21 clock gates, 1830 after copies at the leaves

   (reports/cts_clock.rpt)
          3.510 network latency u_line.window_p3[265]$_DFF_P_/CLK
   ---------------
     2.941   3.510 latency
             0.569 skew

The release build's report times global routes, since the clock stage has
repaired on them since 028b0b1. The repeater positions give trunk segments
of 1,221 and 1,223 um. After the ECO, on the router's extraction, the latest
sink is 3.670 ns (``reports/eco_clock.rpt``). On sign-off's SPEF the own check gives:

.. code-block:: text

   clock: clk_sym insertion delay 3.612 ns, limit 3.8 ns, PASS (u_corr.p3_held[181]$_DFF_P_/CLK)
   clock: clk_sym skew 0.392 ns, limit 0.7 ns, PASS (earliest 3.220 ns at u_line.g_segment[0].g_bank[0].sram.macro/clk0)
   clock: clk_sym skew with the early derate on the earliest sink 0.698 ns, not judged

Before and after
----------------

.. table:: clk_sym on the first sign-off layout, with the settings of 053a975, and in release 1.0

   ==================================  =====================  =====================  =====================
   Figure                              First sign-off         Settings of 053a975    Release 1.0
                                       (18cd18f, one cycle)   (trial, two cycles)    (3841899, two cycles)
   ==================================  =====================  =====================  =====================
   Trunk                               clkbuf_16 repeaters,   four clkinv_16,        clkbuf_16 and two
                                       two segments           three segments         clkinv_16 segments
   Tap-tree cells                      buffers, inverters     inverters alone        buffers, inverters
   Leaf copies                         eight within 80 um     eight within 80 um     six within 60 um
   Latest sink at the clock stage      3.710 ns               4.13 ns                3.510 ns
   Insertion delay, own check          3.941 ns               not measured           3.612 ns
   Skew, own check                     0.382 ns               not measured           0.392 ns
   Gates after copies                  1,523 (19 gates)       not kept               1,830 (21 gates)
   ==================================  =====================  =====================  =====================

The first column comes from the first route and first sign-off records
(``make check-clock`` on the placement estimate, then own checks on the
layout of 18cd18f, run with 7decabe). The second is the trial carried by
9bbfbdc. The third comes from the release build's logs. The first
column's latest sink was taken on the placement estimate and the third on
the clock stage's global routes, so those two are not like for like.

Not checked
-----------

No log, report or database of any trial was kept. The trials are recorded
only at the clock stage on estimated wires. Whether those were the
placement estimate or global routes depends on whether the trial ran before
or after 028b0b1, and that is not recorded. No routed or extracted
figure of any trial was recorded. Only the chosen structure has routed
figures, and they come from the release build.

The four-sub-root spine was not measured again with the two-cycle netlist.
Its "0.9 ns later" in the specification comes from the one-cycle flow at
placement (comment of 4efb014). The documents also disagree on segment
speed. The message of 4efb014 gives about 0.25 ns for a clock inverter
against 0.37 ns for a clock buffer, with segments at most 900 um apart. The
specification (90dec90) gives about 0.37 ns for an inverter on a 1.2 mm
segment. No kept log carries either figure, nor the specification's
per-segment budget (1.22, 1.88 and 0.51 ns).

The judged skew is 0.392 ns. The derated skew figures sit at the limit,
though: 0.698 ns with the early derate on the earliest sink (own check, not
judged) and 0.696 ns in ``reports/eco_clock.rpt``, where each derate is
applied and there is no CRPR. The insertion delay has 0.19 ns to spare
against 3.8 ns.
