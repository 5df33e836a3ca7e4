Skarn-FSYNC integration notes
=============================

``fsync`` is a hard block of 3,446.78 by 1,724.48 um for the top level of
the demodulator, in sky130hd. It sits between timing recovery on its west
side and the carrier loop on its east side, with the control processor's
report port on the north edge and the symbol clock and the test pins on the
south edge. It has two clocks, ``clk_sym`` at 80 MHz and ``clk_rpt`` at
50 MHz, which are asynchronous to each other, and one supply pair, ``vccd1``
and ``vssd1``. This page gives what the top level must provide and what it
gets. The ports themselves are described in the interface description.

Figures marked as measured come from the routed block of release 1.1,
whose ``fsync`` layout is that of release 1.0, and from its views. They move with each new layout, ``make views``
measures them again, and ``build/fsync/views/check/figures.txt`` collects the
chain lengths, clock arrivals and check results of the last build.

Outline and pins
----------------

The outline is a rectangle from (0, 0) to (3,446.78, 1,724.48) um, with the
origin at the lower left corner. The signal pins lie on the edges,
on met3 on the west and east edges and on met2 on the north and south edges.
Each met3 pin is 0.8 by 0.3 um and each met2 pin 0.14 by 0.485 um.

.. table:: Pin map (positions measured)

   ==========================================  =====  =====  ==========================
   Pins                                        Edge   Layer  Span along the edge (um)
   ==========================================  =====  =====  ==========================
   ``in_valid``, ``in_tag``, ``in_i``,         west   met3   y 957.6 to 1,151.0
   ``in_q``, ``in_ready``
   ``out_valid``, ``out_ready``, ``out_sof``,  east   met3   y 873.3 to 926.6
   ``out_i``, ``out_q``
   ``seed_bin``, ``seed_corr_i``,              east   met3   y 1,017.5 to 1,253.0
   ``seed_corr_q``, ``seed_pls``
   ``clk_rpt``, ``rst_rpt_n``, ``rpt_valid``,  north  met2   x 1,686.5 to 1,783.3
   ``rpt_ready``, ``rpt_data``
   ``clk_sym``, ``rst_sym_n``                  south  met2   x 134.5 to 135.5
   ``scan_en``, ``test_mode``, ``scan_in``,    south  met2   x 1,663.5 to 1,783.3
   ``scan_out``
   ==========================================  =====  =====  ==========================

The exact place of every pin is in the LEF abstract. Inside the block the
signals use met1 to met4 and the power grid uses met4 and met5, so the top
level may route nothing over the block. The abstract closes met1 to met4 over
the whole outline and met5 everywhere but the rows of the supply straps. A
wire on met5 above the block would add capacitance to the met4 wires below
it, which neither the extraction nor the timing views of the block include.

Power
-----

The supply pins are the met5 straps of the block. They run east to west across
the whole block, SRAMs included, 1.6 um wide, with ``vssd1`` and ``vccd1``
taking turns every 13.6 um. There are 63 ``vssd1`` straps, the lowest at
y = 18.24 um, and 63 ``vccd1`` straps, the lowest at y = 31.84 um, each net
at a pitch of 27.2 um. Each strap ends 5.06 um inside the west and the east
edge. The SRAMs
and the standard cells are fed from these straps through a met4 grid inside
the block, and nothing else in the block joins ``vccd1`` or ``vssd1``.

Since met5 is the top metal of sky130, the top level can reach the straps
only in line on met5. Its straps must run on the rows that the abstract
leaves open and join every block strap at both ends, so each of the 126
straps is fed from the west and from the east. In a trial top, the
standard grid generator stopped its met5 straps 3.2 um short of the block
outline and left the block unconnected, so the joins must be drawn by the
top's own script.

Sign-off's static IR drop of the block, 0.036% on the worse rail (0.64 mV),
held every point of every strap at the supply voltage. It rests on the power
of the block on the sign-off workload (the testbench's sustained run at the
full symbol rate) at tt, 109.0 mW, which is an estimate because
the SRAMs have a typical-only view. The top cannot hold a strap along its
length, so the straps' own resistance adds to the block's share. Each strap
is about 3,437 um of met5 at 0.0285 ohm a square, or 61 ohm, and carries
about 0.96 mA (60.6 mA of each rail over 63 straps). Fed at both ends with
the current drawn evenly along it, a strap drops I R / 8, or 7.4 mV (0.41%
of 1.8 V), at its middle. We therefore take the block's share as
0.036% + 0.41%, or about 0.45% per rail (estimate), which leaves the top
about 2.55% of the 3% limit for its own grid up to the strap ends. A strap
fed from one end only would drop about 1.6% by itself.

The workload's power splits as below. The split groups sign-off's own power
of each instance by its cell (``make power-split``), and adds the 5 mW per
SRAM that the limits assume on top of the SRAM's Liberty power, as sign-off
does. Clock-tree cells and clock-gate copies count as the clock network,
flip-flops as registers, and every other cell as logic. Every group but
leakage is internal and switching power. All figures are estimates, because
the SRAM's view is typical only and the activity comes from a simulation
without cell delays, which leaves glitches out.

.. table:: Power on the sign-off workload at tt by group, in mW (estimates)

   =========================  ==========================  ==================================
   Group                      ``fsync``, release 1.1      ``fsync_fast``, release 1.1
   =========================  ==========================  ==================================
   clock network              19.38                       22.70
   registers                  17.13                       26.23
   combinational logic        14.69                       24.05
   SRAMs, Liberty             17.69                       17.70
   SRAMs, assumed 8 x 5 mW    40.00                       40.00
   leakage                    0.14                        0.14
   total                      109.03                      130.82
   =========================  ==========================  ==================================

About 0.46 mW of the clock figure of ``fsync`` is clock buffers and
inverters that repair and synthesis placed on data nets, which the split by
cell cannot tell from the tree.

Clocks
------

The top delivers each clock to its pin, and the block builds its own trees.
``clk_sym`` enters at the west end of the south edge and ``clk_rpt`` on the
north edge beside the report pins.

.. table:: Clock arrival at the registers and SRAMs, from the clock pin, in ns (measured)

   ===========  ======  =============  ============================  ===========================
   Clock        Corner  Mean arrival   Earliest and latest, no       Earliest and latest, with
                                       derate                        5% derate
   ===========  ======  =============  ============================  ===========================
   ``clk_sym``  ss      3.186          2.985, 3.360                  2.836, 3.527
   ``clk_sym``  ff      1.226          1.154, 1.282                  1.097, 1.346
   ``clk_rpt``  ss      0.569          0.565, 0.571                  0.537, 0.599
   ``clk_rpt``  ff      0.229          0.227, 0.230                  0.215, 0.241
   ===========  ======  =============  ============================  ===========================

The port budgets count from the mean arrival, so the top level must clock
the registers that talk to these ports at that insertion delay, 3.19 ns
for ``clk_sym`` and 0.57 ns for ``clk_rpt`` at ss. The timing models carry the
earliest and latest arrival without derate as the clock-tree delay of each
clock pin, which a clock tree builder at the top can balance against. The
spread of ``clk_sym`` (0.38 ns at ss without derate) is within the 0.7 ns
skew limit, and its latest arrival with derate is within the 3.8 ns
insertion limit (3.61 ns by the project's own check, which also counts the
port's driver). Each clock pin loads the top with about 9 fF (9.1 fF on
``clk_sym`` and 8.9 fF on ``clk_rpt`` at ss), the input of the first buffer
of the tree and its wire.

In scan shift both clocks run at 50 ns, and the trees are the same as in
func.

Port timing
-----------

Every port has a buffer inside the block. The block is timed with each input
driven by a ``sky130_fd_sc_hd__buf_4`` and each output loaded with 20 fF, so
the top's drivers must be at least that strong and its loads at most that
large.

A port's budget is the time that the top may take outside the block, counted
from the mean clock arrival at the registers inside. Hold is checked from
0 ns, so an input must stay stable until the mean arrival of the capturing
edge, and an output changes no earlier than the mean arrival of the edge
that launches it.

.. table:: Port budgets, in ns

   ===================================  ==========  ======================  ==============
   Ports                                Clock       func                    shift
   ===================================  ==========  ======================  ==============
   ``in_valid``, ``in_tag``, ``in_i``,  clk_sym     5.0                     10.0
   ``in_q``, ``in_ready``
   ``out_ready``, ``out_valid``,        clk_sym     5.6                     10.0
   ``out_sof``, ``out_i``, ``out_q``,
   ``seed_*``
   ``rpt_ready``, ``rpt_valid``,        clk_rpt     9.0                     10.0
   ``rpt_data``
   ``scan_in[7:0]``, ``scan_out[7:0]``  clk_sym     10.0                    10.0
   ``scan_in[8]``, ``scan_out[8]``      clk_rpt     10.0                    10.0
   ``rst_sym_n``                        clk_sym     at most 12.5 from the   10.0
                                                    pin, asynchronous
   ``rst_rpt_n``                        clk_rpt     at most 20.0 from the   10.0
                                                    pin, asynchronous
   ``scan_en``, ``test_mode``                       static low              static high
   ===================================  ==========  ======================  ==============

The integration constraints (``fsync_func.sdc`` and ``fsync_shift.sdc``) give
the same budgets as plain delays from the clock pins. Each input's ``-max``
delay adds the setup corner's (ss) late arrival at the register nearest the
mean, and each ``-min`` delay the hold corner's (ff) early arrival. Outputs
take the early arrival off for ``-max`` and the late one for ``-min``. For
example, ``in_*`` get ``-max 8.345`` (5.0 + 3.345) and ``-min 1.165`` on the
released layout. A plain number earns no common-path credit on the clock
trunk, so these constraints are up to 0.16 ns tighter on setup and 0.05 ns on
hold at the outputs than the signed-off ones, and never looser.

Resets
------

``rst_sym_n`` and ``rst_rpt_n`` are active low and may be asserted at any
time, with no timing to either clock. Each is released inside the block on
the second rising edge of its own clock after the pin rises, through a
two-stage synchronizer. No port takes a transfer while the logic behind it is
in reset, and the first rising edge after the release can take one.

A reset of one domain alone is safe. Resetting ``clk_sym``'s domain clears
the delay line, the search, the configuration (code index 0, threshold 4,000)
and the waiting report, drops ``in_ready`` and ``out_valid``, and sets the seed
ports to 0. The output starts again only after the line has refilled. A report
already crossing arrives whole or not at all. Resetting ``clk_rpt``'s domain
drops ``rpt_valid``. The symbol domain runs on, and the last report before
that reset can arrive twice. The interface description gives the full
outcome of each reset.

In test, ``test_mode`` passes both pins straight to the registers, and the
tester drives them against the clocks with the 10 ns budget above.

Scan
----

Full scan has nine chains, eight on ``clk_sym`` and one on ``clk_rpt``, so no
chain crosses a domain. Every scan flop captures on the rising edge, and no
chain inverts its data from ``scan_in`` to ``scan_out``. In shift,
``scan_en`` and ``test_mode`` are high and both clocks run at 50 ns. In func
both are low.

.. table:: Scan chains (lengths measured)

   =========  ===============  ================  ===========  =====
   Chain      Input            Output            Clock        Flops
   =========  ===============  ================  ===========  =====
   0          ``scan_in[0]``   ``scan_out[0]``   ``clk_sym``  1,231
   1          ``scan_in[1]``   ``scan_out[1]``   ``clk_sym``  1,246
   2          ``scan_in[2]``   ``scan_out[2]``   ``clk_sym``  1,230
   3          ``scan_in[3]``   ``scan_out[3]``   ``clk_sym``  1,233
   4          ``scan_in[4]``   ``scan_out[4]``   ``clk_sym``  1,230
   5          ``scan_in[5]``   ``scan_out[5]``   ``clk_sym``  1,230
   6          ``scan_in[6]``   ``scan_out[6]``   ``clk_sym``  1,231
   7          ``scan_in[7]``   ``scan_out[7]``   ``clk_sym``  1,230
   8          ``scan_in[8]``   ``scan_out[8]``   ``clk_rpt``  38
   =========  ===============  ================  ===========  =====

The chains hold 9,899 flops in all, and loading the longest takes 1,246
shift cycles, or 62 us at 20 MHz.

Views
-----

``make views`` builds every view from the routed database
(``build/fsync/final.odb``) into ``build/fsync/views/``, and ``make gds``
builds the layout, ``build/fsync/final.gds``. Each view also has a target of
its own (``views-netlist``, ``views-lef``, ``views-spef``, ``views-lib`` and
``views-sdc``). ``views-lef`` reads the abstract back and holds it to the
database (``make check-abstract``), and ``views-lib`` and ``views-sdc`` hold
the timing models to the block and the integration constraints to the
signed-off ones (``make check-timing-model``).

.. table:: Hand-off views

   =============================  =============================================================
   File                           Contents and use
   =============================  =============================================================
   ``fsync.v``                    netlist without taps, fill, decap and antenna diodes, for
                                  simulation and timing
   ``fsync_physical.v``           netlist with every placed cell, for timing with the SPEF
   ``fsync_lvs.v``                netlist with every cell and the supply pins ``vccd1`` and
                                  ``vssd1`` on the module, for LVS
   ``fsync.lef``                  abstract: outline, pins, supply straps and obstructions
   ``fsync_ss.lib``               timing model at ss (1.60 V, 100 C), for setup, mode func
   ``fsync_ff.lib``               timing model at ff (1.95 V, -40 C), for hold, mode func
   ``fsync_ss.spef``              parasitics with the kit's max rules, for the ss corner, as
                                  sign-off extracts them
   ``fsync_ff.spef``              parasitics with the kit's min rules, for the ff corner
   ``fsync_func.sdc``             integration constraints of mode func
   ``fsync_shift.sdc``            integration constraints of mode shift
   =============================  =============================================================

The GDS carries each pin shape on the drawing layer as well as the pin layer,
so that the top's wires end on it.

At the top level the block is placed from ``fsync.lef`` and timed from
``fsync_ss.lib`` and ``fsync_ff.lib``. Each model was written with its corner
alone and with no driving cell on the ports, so the top's own drivers count
only once. The setup and hold arcs already hold the 5% derate of the block,
while the clock-to-output arcs take the derate that the top gives the
instance, so the instance should get the same 5% cell derate as the other
cells of the top. The models were checked against the timing of the block
itself on the same parasitics, and every port group but the resets (see
`Limitations`_) agrees within 9 ps (``make check-timing-model``, which fails
beyond 20 ps). No port path passes
through an SRAM, so the port arcs do not rest on the SRAM's typical-only
view.

For flat timing across the boundary, read ``fsync_physical.v`` and the SPEF
of the corner with ``read_spef -path`` for the instance. The fill and tap
cells in it have no timing view and stay empty. With ``fsync.v`` the timer
warns about the antenna diodes that the SPEF names, which changes nothing.
For LVS at the top, take ``fsync_lvs.v`` with ``final.gds``.

The block's own simulations, the testbench and sign-off's runs on the
netlists alike, model the SRAMs with ``tb/sram_macro.v`` instead of the kit's
model. The kit's model holds ``dout0`` while ``clk0`` is gated, which would
hide a read data register that loads in the wrong cycle, and ours shows the
complement of the last word outside the read window. Per its views, the real
macro drives ``dout0`` only from the falling edge of ``clk0`` after a read to
shortly after the next rising edge, and no view says what ``dout0`` does
while ``clk0`` is stopped (specification, Memories). The block uses ``dout0``
only inside that window, so a top that simulates ``fsync.v`` gets the same
results with either model.

The grade fsync_fast
--------------------

``fsync_fast`` is the same block at one transform per cycle, 16 Msym/s. It
has the same ports, pin sides, grid, clock structure, constraints and port
budgets, and everything above holds for it but for the figures below. Its
views are built by ``make CONFIG=fsync_fast views`` into
``build/fsync_fast/views/`` under the same names, since the module is
``fsync`` in both.

The figures of this section were measured on the layout of ``fsync_fast``
in release 1.1 and its sign-off run.

The outline is 3,496.46 by 1,748.96 um, 49.68 um wider and 24.48 um taller
than ``fsync``, so the two grades are not drop-in replacements for each
other at the top.

.. table:: Pin map of fsync_fast (positions measured)

   ==========================================  =====  =====  ==========================
   Pins                                        Edge   Layer  Span along the edge (um)
   ==========================================  =====  =====  ==========================
   ``in_valid``, ``in_tag``, ``in_i``,         west   met3   y 899.1 to 1,040.9
   ``in_q``, ``in_ready``
   ``out_valid``, ``out_ready``, ``out_sof``,  east   met3   y 828.4 to 877.7
   ``out_i``, ``out_q``
   ``seed_bin``, ``seed_corr_i``,              east   met3   y 984.8 to 1,280.2
   ``seed_corr_q``, ``seed_pls``
   ``clk_rpt``, ``rst_rpt_n``, ``rpt_valid``,  north  met2   x 1,724.2 to 1,812.7
   ``rpt_ready``, ``rpt_data``
   ``clk_sym``, ``rst_sym_n``                  south  met2   x 144.6 to 145.7
   ``scan_en``, ``test_mode``, ``scan_in``,    south  met2   x 1,683.8 to 1,812.7
   ``scan_out``
   ==========================================  =====  =====  ==========================

The met5 supply straps are 3,486.34 um long, 63 of ``vccd1`` and 64 of
``vssd1``. Sign-off's static IR drop of the block is 0.036% on the worse
rail (0.64 mV) on a workload power of 130.8 mW at tt (estimate). Each strap is
62 ohm and carries about 1.15 mA (72.7 mA over 63 straps), so fed at both
ends it drops 9.0 mV (0.50%) at its middle. The block's share is therefore
about 0.54% per rail (estimate), which leaves the top about 2.46%.

.. table:: Clock arrival of fsync_fast at the registers and SRAMs, from the clock pin, in ns (measured)

   ===========  ======  =============  ============================  ===========================
   Clock        Corner  Mean arrival   Earliest and latest, no       Earliest and latest, with
                                       derate                        5% derate
   ===========  ======  =============  ============================  ===========================
   ``clk_sym``  ss      3.125          2.969, 3.281                  2.781, 3.443
   ``clk_sym``  ff      1.214          1.153, 1.275                  1.088, 1.323
   ``clk_rpt``  ss      0.578          0.549, 0.606                  0.547, 0.608
   ``clk_rpt``  ff      0.231          0.219, 0.242                  0.218, 0.243
   ===========  ======  =============  ============================  ===========================

The latest ``clk_sym`` arrival is 3.54 ns by the project's own check, and
the pin loads are 8.9 fF on ``clk_sym`` and 10.7 fF on ``clk_rpt`` at ss.

.. table:: Scan chains of fsync_fast (lengths measured)

   =========  =====  =========  =====  =========  =====
   Chain      Flops  Chain      Flops  Chain      Flops
   =========  =====  =========  =====  =========  =====
   0          1,410  3          1,406  6          1,405
   1          1,415  4          1,405  7          1,404
   2          1,405  5          1,404  8          38
   =========  =====  =========  =====  =========  =====

The chains hold 11,292 flops, and loading the longest takes 1,415 shift
cycles, or 71 us at 20 MHz. Chain 8 is on ``clk_rpt`` and the others on
``clk_sym``, as in ``fsync``.

Changes in release 1.2
----------------------

Release 1.2 (run record ``runs/2026-12-21-release-1.2.rst``) changes what the
top level sees in the following, and in nothing else: outlines, pins,
supply straps, port budgets and modes are those of release 1.1.

*Power.* The SRAMs and the register groups that load seldom are clocked
through clock gates. On the sign-off workload at tt the block draws 84.5 mW
in ``fsync`` and 108.7 mW in ``fsync_fast`` (estimates, against 109.0 and
130.8 mW), each counting 8 x 5 mW assumed for the SRAMs, within the goals of
90 and 112 mW. Sign-off's static IR drop is 0.141% and 0.069% on the worse
rail (0.026% and 0.027% in the build of 005adb6): along the clock trunk's
east run one rail has no via stacks to the straps, so that the trunk keeps
to a met3 track, and its cells are fed from the stacks further along. With 46.9 and 60.4 mA per rail over 63 straps, a strap fed at both
ends drops 5.7 mV (0.32%) and 7.4 mV (0.41%) at its middle, so the block's
share is about 0.35% and 0.44% per rail (estimates).

.. table:: Power of the build of 005adb6 on the sign-off workload at tt by group, in mW (estimates; release 1.2 within 0.1 mW of it)

   =========================  =========  ==============
   Group                      ``fsync``  ``fsync_fast``
   =========================  =========  ==============
   clock network              16.96      19.77
   registers                  12.55      21.63
   combinational logic        13.88      25.12
   SRAMs, Liberty             1.01       2.00
   SRAMs, assumed 8 x 5 mW    40.00      40.00
   leakage                    0.14       0.14
   total                      84.54      108.66
   =========================  =========  ==============

*Clock pin.* A clkinv_16 now stands at the ``clk_sym`` pin, where a
clkbuf_16 stood, so that the trunk has three segments. The pin loads the
top with 41.6 fF at ss (41.5 fF in ``fsync_fast``) instead of about 9 fF.
``clk_rpt`` is unchanged (8.8 and 8.7 fF).

*SRAM clocking.* Each SRAM's ``clk0`` is driven by a clock gate of its own,
fed from a leaf of the ``clk_sym`` tree, and sees a rising edge only in the
cycles in which its port is selected, and the falling edge after it: about
one cycle in twenty in ``fsync`` (one in ten in ``fsync_fast``), and about
one in thirteen (seven) for segment D. The macros are clocked at the depth
of the other gated registers, and are no longer the earliest sinks. In
shift, ``scan_en`` opens every gate, so every macro sees every edge as
before.

.. table:: Clock arrival of release 1.2 at the registers and SRAMs, from the clock pin, in ns (measured)

   ===========  ======  =====================  =====================  =====================  =====================
   Clock        Corner  ``fsync`` mean         ``fsync`` earliest,    ``fsync_fast`` mean    ``fsync_fast``
                                               latest, no derate                             earliest, latest
   ===========  ======  =====================  =====================  =====================  =====================
   ``clk_sym``  ss      3.018                  2.790, 3.139           2.988                  2.787, 3.149
   ``clk_sym``  ff      1.169                  1.096, 1.210           1.158                  1.080, 1.219
   ``clk_rpt``  ss      0.537                  0.534, 0.538           0.534                  0.532, 0.536
   ``clk_rpt``  ff      0.216                  0.215, 0.217           0.215                  0.214, 0.216
   ===========  ======  =====================  =====================  =====================  =====================

The port budgets count from these mean arrivals, 3.02 ns (``fsync``) and
2.99 ns (``fsync_fast``) for ``clk_sym`` at ss, against 3.19 and 3.13 ns at
release 1.1. The latest ``clk_sym`` arrival with derate is 3.31 and 3.32 ns
by the project's own check. The integration constraints of the release give
``in_*`` ``-max 8.169`` and ``-min 1.110`` in ``fsync`` (``-max 8.137`` and
``-min 1.100`` in ``fsync_fast``), and are up to 0.21 ns tighter on setup
(``out_*`` and ``seed_*``) and 0.06 ns on hold than the signed-off
constraints, never looser.

*Scan.* The chains of ``fsync`` hold 1,227 to 1,249 flops on ``clk_sym``
(1,402 to 1,422 in ``fsync_fast``) and 38 on ``clk_rpt``; loading the
longest takes 1,249 (1,422) shift cycles, 62 (71) us at 20 MHz. No chain
inverts its data.


Limitations
-----------

These figures are from the sign-off run of ``fsync`` in release 1.1 and from
the view build on the same layout. Those of ``fsync_fast`` are in the run
record of release 1.1.

* Setup slack is +0.839 ns at ss and hold slack +0.141 ns at ff, both modes
  (estimates, since the SRAM's view is typical only).
* The models hold each reset as a setup check against its clock pin, since a
  bound from the pin such as the block's own cannot be written as a Liberty
  arc. Both resets are asynchronous, and the block meets its own bound with
  9.5 ns to spare, so the top can cut these checks (``set_false_path`` to
  the instance's reset pins).
* The reset threshold of 4,000 finds clean frames over the whole offset
  range with 0.34 dB to spare at plus and minus 7.5/32 cycle per symbol, and
  random data reached 4,155 in 10^7 lags. The control processor can raise it
  in each configuration packet (specification, Bins and metric).
* Metal density and fill are not judged at block level. The GDS of the block
  has no metal fill, so fill and its density check are left to the top.
