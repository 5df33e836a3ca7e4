Skarn-FSYNC integration notes
=============================

``fsync`` is a hard block for the top level of the demodulator, in sky130hd.
It sits between timing recovery on its west side and the carrier loop on its
east side, with the control processor's report port on the north edge and
the symbol clock and the test pins on the south edge. It has two clocks,
``clk_sym`` at 80 MHz and ``clk_rpt`` at 35 to 50 MHz, which are
asynchronous to each other, and one supply pair, ``vccd1`` and ``vssd1``. This page gives
what the top level must provide and what it gets. The ports themselves are
described in the interface description.

The block comes in two configurations of one RTL. ``fsync`` computes one
transform in two cycles and ``fsync_fast`` one transform per cycle, for
16 Msym/s. Both have the same ports, pin edges, grid structure, clocks,
constraints and port budgets, and the module is called ``fsync`` in both.
Their outlines differ, so one cannot replace the other at the top without a
new floorplan. The views of ``fsync`` are built by ``make views`` into
``build/fsync/views/``, and those of ``fsync_fast`` by
``make CONFIG=fsync_fast views`` into ``build/fsync_fast/views/``, under the
same file names.

Every measured figure on this page comes from the released layouts of release
1.2, built by one ``make signoff`` of commit 5b01f0a in a clean clone.
Release 1.2.1 (commit 40de38b) has the same layouts: its DEF, netlists, LEF
abstract, Liberty models and SDC files are identical to those of release 1.2,
and its GDS and SPEF files differ only in their dates. ``make views`` writes
the SHA-256 sums of the hand-off files to ``build/CONFIG/views/SHA256SUMS``,
so a top level can tell which build it holds. That
build holds the hand-off views and their checks (``build/CONFIG/views/``),
sign-off's run of each configuration (``build/signoff/CONFIG/``) and the
project's own checks on sign-off's extraction (``build/own-checks/CONFIG/``).
Where the two configurations differ, both figures are given, and in running
text a figure in parentheses after one of ``fsync`` is that of ``fsync_fast``.
The figures move with each new layout, and
``build/CONFIG/views/check/figures.txt`` collects the chain lengths, clock
arrivals and check results of the last view build.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner.

.. table:: Outline

   ===============  ===================  ===================
   Figure           ``fsync``            ``fsync_fast``
   ===============  ===================  ===================
   width            3,446.78 um          3,496.46 um
   height           1,724.48 um          1,748.96 um
   area             5.944 mm2            6.115 mm2
   ===============  ===================  ===================

The signal pins lie on the edges, on met3 on the west and east edges and on
met2 on the north and south edges. Each met3 pin is 0.8 by 0.3 um and each
met2 pin 0.14 by 0.485 um. There are 19 pins on the west edge, 64 on the
east edge, 36 on the north edge and 22 on the south edge. The table gives
the span of each group's pin centres, from the LEF abstract
(``build/CONFIG/views/fsync.lef``) of each configuration.

.. table:: Pin map (positions measured)

   ==========================================  =====  =====  ========================  ========================
   Pins                                        Edge   Layer  ``fsync`` (um)            ``fsync_fast`` (um)
   ==========================================  =====  =====  ========================  ========================
   ``in_valid``, ``in_tag``, ``in_i``,         west   met3   y 1,006.74 to 1,097.86    y 978.18 to 1,055.70
   ``in_q``, ``in_ready``
   ``out_valid``, ``out_ready``, ``out_sof``,  east   met3   y 866.66 to 980.90        y 857.14 to 899.30
   ``out_i``, ``out_q``
   ``seed_bin``, ``seed_corr_i``,              east   met3   y 1,077.46 to 1,252.90    y 998.58 to 1,280.10
   ``seed_corr_q``, ``seed_pls``
   ``clk_rpt``, ``rst_rpt_n``, ``rpt_valid``,  north  met2   x 1,683.83 to 1,783.19    x 1,724.31 to 1,812.63
   ``rpt_ready``, ``rpt_data``
   ``clk_sym``, ``rst_sym_n``                  south  met2   x 134.55 to 135.47        x 144.67 to 145.59
   ``scan_en``, ``test_mode``, ``scan_in``,    south  met2   x 1,663.59 to 1,783.19    x 1,683.83 to 1,812.63
   ``scan_out``
   ==========================================  =====  =====  ========================  ========================

The exact place of every pin is in the LEF abstract. Inside the block the
signals use met1 to met4 and the power grid uses met1 to met5, so the
top level may route nothing over the block. The abstract closes met1 to met4
over the whole outline and met5 everywhere but the rows of the supply
straps. A wire on met5 above the block would add capacitance to the met4
wires below it, which neither the extraction nor the timing views of the
block include.

Power
-----

Supply straps
~~~~~~~~~~~~~

The supply pins are the met5 straps of the block. They run east to west
across the whole block, SRAMs included, 1.6 um wide, with ``vssd1`` and
``vccd1`` taking turns every 13.6 um, so each net has a pitch of 27.2 um.
The figures below were read from the abstract and agree with the met5
shapes of ``final.def``.

.. table:: met5 supply straps (centre lines)

   ==========================  ============================  ============================
   Figure                      ``fsync``                     ``fsync_fast``
   ==========================  ============================  ============================
   ``vccd1`` straps            63, y 32.64 to 1,719.04       63, y 32.64 to 1,719.04
   ``vssd1`` straps            63, y 19.04 to 1,705.44       64, y 19.04 to 1,732.64
   width, pitch of each net    1.6 um, 27.2 um               1.6 um, 27.2 um
   ends                        x 5.06 to 3,441.72            x 5.06 to 3,491.40
   length                      3,436.66 um                   3,486.34 um
   ==========================  ============================  ============================

Each strap ends 5.06 um inside the west and the east edge. Below the met5
straps, met4 straps 1.6 um wide run south to north at a pitch of 27.14 um for
each net (the first ``vssd1`` strap at x = 18.63 um, the first ``vccd1``
strap at x = 32.20 um), and every met4 strap joins the met1 rails of its net
through a stack of via1, via2 and via3. The SRAMs and the standard cells are
fed from the met5 straps through this grid, and nothing else in the block
joins ``vccd1`` or ``vssd1``.

Since met5 is the top metal of sky130, the top level can reach the straps
only in line on met5. Its straps must run on the rows that the abstract
leaves open and join every block strap at both ends, across the 5.06 um
between the strap's end and the edge, so that each of the 126 straps
(127 in ``fsync_fast``) is fed from the west and from the east. The top's
grid script must draw these joins itself. Whether a standard grid generator
at the top makes them was not checked on release 1.2.

Rail stacks along the clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid handed over differs from the grid of the floorplan stage. The
``clk_sym`` trunk runs from its pin north to the channel's centre line and
then east along it to the middle of the core, on double-width met3 and met4.
Along that east run the met3 pads of the rail stacks left the trunk no met3
track, so the clock stage (``flow/fsync/clock.tcl``) removes the stacks of
one rail there. That rail is the one along the top of the row of the trunk's
repeaters, beneath the trunk's met3 wire. Over the run, widened by one
met4 strap pitch (27.14 um) at each end, the stage deletes the via1, via2
and via3 of every stack on that rail together with the stack's met2 and met3
pads. Stacks within 20 um of a repeater in that row stay, since the
repeater's current comes through them. The met1 rail, the met4 straps, the
met4-to-met5 vias and the met5 straps are untouched.

``fsync_fast`` is laid out by the same scripts (its settings take those of
``flow/fsync/config.mk`` and set ``BLOCK_DIR`` to ``flow/fsync``), so it
gets the same change. Its channel's centre line falls on another row,
though, and the rail along the top of the repeaters' row is ``vccd1``
there, where in ``fsync`` it is ``vssd1``.

.. table:: Rail stacks left out along the east run, from ``final.def`` against ``floorplan.def``

   ==================================  ============================  ============================
   Figure                              ``fsync``                     ``fsync_fast``
   ==================================  ============================  ============================
   rail                                ``vssd1``, y = 864.96 um      ``vccd1``, y = 878.56 um
   stacks left out                     58 (290 shapes)               59 (295 shapes)
   x of the stacks left out            127.19 to 1,701.31 um         140.76 to 1,769.16 um
   stacks kept at the two repeaters    x 914.25 and 1,728.45 um      x 927.82 and 1,742.02 um
   nearest stack to the west           x 100.05 um                   x 113.62 um
   longest rail length without stack   814.2 um (twice)              814.2 um (twice)
   ==================================  ============================  ============================

These shapes are the only difference between the supply nets of
``floorplan.def`` and ``final.def``, and nothing was added. ``final.odb``
and ``final.gds`` lack the same stacks (the GDS has no via1 to via3 cuts at
the positions left out and the full stacks at the kept ones). The LEF
abstract shows only the met5 straps and closes met1 to met4, so it reads the
same with or without them. A top that took the block's grid from the
floorplan stage, for a flat grid check or its own IR analysis, would count
58 (59) stacks that are not there, so it must read the grid from
``final.odb``, ``final.def`` or ``final.gds``. The reasons and the trunk's
resistance before and after are given in the run record of release 1.2
(The trunk's route).

IR drop
~~~~~~~

Sign-off's static IR analysis holds every point of every met5 strap at the
supply voltage and draws the power of each instance on the sign-off
workload (the testbench's sustained run at the full symbol rate) at tt. Its
figures are estimates, because the SRAMs have a typical-only view. In both
configurations the worse rail is the one without stacks along the trunk, and
its worst point lies on it between the two repeaters (``build/signoff/CONFIG/report.json`` and
``build/signoff/CONFIG/ir/*.voltage.csv``).

.. table:: Static IR drop and the straps' own share, at tt (estimates)

   ==================================  ============================  ============================
   Figure                              ``fsync``                     ``fsync_fast``
   ==================================  ============================  ============================
   power on the workload               84.52 mW                      108.73 mW
   drop on ``vccd1``                   0.0174% (0.31 mV), at an      0.0688% (1.24 mV), at
                                       SRAM                          (1,285.5, 878.56)
   drop on ``vssd1``                   0.1405% (2.53 mV), at         0.0265% (0.48 mV), at an
                                       (1,482.1, 864.96)             SRAM
   current of each rail                47.0 mA                       60.4 mA
   current of each strap               0.75 mA                       0.96 mA (``vccd1``),
                                                                     0.94 mA (``vssd1``)
   strap resistance                    61.2 ohm                      62.1 ohm
   strap drop at its middle            5.7 mV (0.32%)                7.4 mV (0.41%)
   block's share, worse rail           0.46% (``vssd1``)             0.48% (``vccd1``)
   left to the top of the 3% limit     2.54%                         2.52%
   ==================================  ============================  ============================

The top cannot hold a strap along its length, so the straps' own resistance
adds to the block's share. A strap is 3,436.66 um (3,486.34 um) of met5 at
0.0285 ohm a square and 1.6 um wide, and carries the rail's current over 63
straps (64 for ``vssd1`` of ``fsync_fast``). Fed at both ends with the
current drawn evenly along it, a strap drops I R / 8 at its middle. We add
that to sign-off's drop of the same rail. A strap fed from one end only
would drop I R / 2, 1.27% in ``fsync`` and 1.65% in ``fsync_fast``, by
itself.

Power by group
~~~~~~~~~~~~~~

The workload's power splits as below (``make power-split``, in
``build/own-checks/CONFIG/power/power_split.txt``). The split groups
sign-off's own power of each instance by its cell and adds the 5 mW per SRAM
that the limits assume on top of the SRAM's Liberty power, as sign-off does.
Clock buffers and inverters and the clock gates count as the clock network,
flip-flops as registers, and every other cell as logic. The clock network
therefore also holds the few clock buffers and inverters that repair and
synthesis placed on data nets, which were not counted apart on release 1.2. Every group but leakage is
internal and switching power. Almost all of the leakage is the SRAMs' (0.1418
of 0.142 mW in sign-off's ``power/instances.tsv``), and ``power_table.txt``
counts it in its SRAM column (1.153 and 2.155 mW). All figures are estimates,
because the SRAM's view is typical only and the activity comes from a
simulation without cell delays, which leaves glitches out.

.. table:: Power on the sign-off workload at tt by group, in mW (estimates)

   =========================  =========  ==============
   Group                      ``fsync``  ``fsync_fast``
   =========================  =========  ==============
   clock network              16.720     19.776
   registers                  12.577     21.629
   combinational logic        14.066     25.165
   SRAMs, Liberty             1.011      2.013
   SRAMs, assumed 8 x 5 mW    40.000     40.000
   leakage                    0.142      0.142
   total                      84.515     108.725
   =========================  =========  ==============

The totals are those of sign-off (84.52 and 108.73 mW), within the
specification's limits of 90.0 and 112.0 mW.

Clocks
------

The top delivers each clock to its pin, and the block builds its own trees.
``clk_sym`` enters at the west end of the south edge and ``clk_rpt`` on the
north edge beside the report pins. A ``sky130_fd_sc_hd__clkinv_16`` stands at
the ``clk_sym`` pin and drives the first of three trunk segments, and the
tree builder starts at the trunk's end in the middle of the core.

The table gives the clock arrival at the registers and SRAMs, counted from the
clock pin on the views' extraction. The mean and the derated figures are from
``build/CONFIG/views/check/arrivals_ss.txt`` and ``arrivals_ff.txt``, and the
figures without derate from
``build/CONFIG/views/check/timing_model_check.txt`` (the block's column).

.. table:: Clock arrival from the clock pin, in ns (measured)

   ==============  ===========  ======  ======  ================  ================
   Configuration   Clock        Corner  Mean    Earliest, latest  Earliest, latest
                                                no derate         5% derate
   ==============  ===========  ======  ======  ================  ================
   ``fsync``       ``clk_sym``  ss      3.0179  2.7900, 3.1389    2.6505, 3.2958
   ``fsync``       ``clk_sym``  ff      1.1689  1.0963, 1.2101    1.0415, 1.2706
   ``fsync``       ``clk_rpt``  ss      0.5365  0.5344, 0.5379    0.5076, 0.5648
   ``fsync``       ``clk_rpt``  ff      0.2162  0.2149, 0.2169    0.2042, 0.2278
   ``fsync_fast``  ``clk_sym``  ss      2.9876  2.7873, 3.1486    2.6479, 3.3060
   ``fsync_fast``  ``clk_sym``  ff      1.1583  1.0797, 1.2186    1.0257, 1.2795
   ``fsync_fast``  ``clk_rpt``  ss      0.5341  0.5321, 0.5356    0.5055, 0.5624
   ``fsync_fast``  ``clk_rpt``  ff      0.2149  0.2138, 0.2157    0.2031, 0.2265
   ==============  ===========  ======  ======  ================  ================

The port budgets count from the mean arrival, so the top level must clock the
registers that talk to these ports at that insertion delay, 3.02 ns
(``fsync``) or 2.99 ns (``fsync_fast``) for ``clk_sym`` and 0.54 or 0.53 ns
for ``clk_rpt`` at ss. The timing models carry the earliest and latest arrival
without derate as the clock-tree delay of each clock pin, which a clock tree
builder at the top can balance against. The spread of ``clk_sym`` at ss
without derate is 0.349 ns (0.361 ns) and the project's own check gives a skew
of 0.368 ns (0.385 ns), within the 0.7 ns limit. The latest arrival with
derate is within the 3.8 ns insertion limit, 3.308 ns (3.323 ns) by the own
check, which also counts the port's driver
(``build/own-checks/CONFIG/summary.txt``).

The clock pins load the top as follows, from the timing-model check at ss:
``clk_sym`` 41.6 fF (41.5 fF), the input of the inverter at the pin and its
wire, and ``clk_rpt`` 8.8 fF (8.7 fF).

Each SRAM's ``clk0`` is driven by a clock gate of its own, fed from a leaf
of the ``clk_sym`` tree, and sees a rising edge only in the cycles in which
its port is selected. On the workload that is about one cycle in twenty in
``fsync`` (one in ten in ``fsync_fast``), and about one in thirteen (one in
seven) for segment D (``build/own-checks/CONFIG/power/power_table.txt``). In
shift, ``scan_en`` opens every gate, so every macro sees every edge.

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
example, ``in_*`` get ``-max 8.169`` (5.0 + 3.169) and ``-min 1.110`` in
``fsync``, and ``-max 8.137`` and ``-min 1.100`` in ``fsync_fast``. A plain
number earns no common-path credit on the clock trunk, so at the outputs
these constraints are tighter than the signed-off ones, by up to 0.213 ns
(``fsync``) and 0.147 ns (``fsync_fast``) on setup and up to 0.057 ns on
hold, and never looser (``build/CONFIG/views/check/timing_model_check.txt``).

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
chain inverts its data from ``scan_in`` to ``scan_out``. In shift, ``scan_en``
and ``test_mode`` are high and both clocks run at 50 ns. In func both are low.
The lengths are those of ``build/CONFIG/views/check/scan_chains.txt``.

.. table:: Scan chains (lengths measured)

   =========  ===============  ================  ===========  =========  ==============
   Chain      Input            Output            Clock        ``fsync``  ``fsync_fast``
   =========  ===============  ================  ===========  =========  ==============
   0          ``scan_in[0]``   ``scan_out[0]``   ``clk_sym``  1,232      1,403
   1          ``scan_in[1]``   ``scan_out[1]``   ``clk_sym``  1,249      1,418
   2          ``scan_in[2]``   ``scan_out[2]``   ``clk_sym``  1,240      1,422
   3          ``scan_in[3]``   ``scan_out[3]``   ``clk_sym``  1,229      1,403
   4          ``scan_in[4]``   ``scan_out[4]``   ``clk_sym``  1,227      1,402
   5          ``scan_in[5]``   ``scan_out[5]``   ``clk_sym``  1,228      1,402
   6          ``scan_in[6]``   ``scan_out[6]``   ``clk_sym``  1,228      1,402
   7          ``scan_in[7]``   ``scan_out[7]``   ``clk_sym``  1,228      1,402
   8          ``scan_in[8]``   ``scan_out[8]``   ``clk_rpt``  38         38
   =========  ===============  ================  ===========  =========  ==============

The chains hold 9,899 flops in ``fsync`` and 11,292 in ``fsync_fast``.
Loading the longest takes 1,249 (1,422) shift cycles, or 62 us (71 us) at
20 MHz.

Shift at 20 MHz with a pattern that changes every flop on every edge draws
87.9 mW in ``fsync`` and 94.5 mW in ``fsync_fast`` at tt, the 40 mW assumed
for the SRAMs included (``make scan-power``, estimates). That is 3.4 mW more
than the functional workload in ``fsync`` and 14.2 mW less in
``fsync_fast``, so the tester's supply must allow for the larger of the two.
The static drop in shift is 0.148% on ``vccd1`` and 0.156% (0.155%) on
``vssd1``, with the worst point at an SRAM's supply pin, against the 3%
limit. These figures come from the own checks of release 1.2.1
(``build/own-checks/CONFIG/scan_power/``), on the layouts of release 1.2.

Views
-----

``make views`` builds every view from the routed database
(``build/fsync/final.odb``) into ``build/fsync/views/``, and ``make gds``
builds the layout, ``build/fsync/final.gds``. Each view also has a target of
its own (``views-netlist``, ``views-lef``, ``views-spef``, ``views-lib`` and
``views-sdc``). ``views-lef`` reads the abstract back and holds it to the
database (``make check-abstract``), and ``views-lib`` and ``views-sdc`` hold
the timing models to the block and the integration constraints to the
signed-off ones (``make check-timing-model``). Both checks passed on both
configurations of release 1.2.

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

The SPEF files hold 62,027 nets in ``fsync`` (70,717 in ``fsync_fast``),
with 415.9 pF of wire at ss and 342.0 pF at ff (491.7 and 402.9 pF), the
same totals as sign-off's extraction. The GDS carries each pin shape on the
drawing layer as well as the pin layer, so that the top's wires end on it.

At the top level the block is placed from ``fsync.lef`` and timed from
``fsync_ss.lib`` and ``fsync_ff.lib``. Each model was written with its corner
alone and with no driving cell on the ports, so the top's own drivers count
only once. The setup and hold arcs already hold the 5% derate of the block,
while the clock-to-output arcs take the derate that the top gives the
instance, so the instance should get the same 5% cell derate as the other
cells of the top. The models were checked against the timing of the block
itself on the same parasitics. Every port group but the resets (see
`Limitations`_) agrees within 9 ps in both configurations, the clock-tree
delays within 2.4 ps, and the pin loads exactly (``make check-timing-model``,
which fails beyond 20 ps). No port path passes through an SRAM, so the port
arcs do not rest on the SRAM's typical-only view.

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
while ``clk0`` is stopped (specification, Read window). The block uses
``dout0`` only inside that window, so a top that simulates ``fsync.v`` gets
the same results with either model.

Release 1.3, the PLS turn (not yet handed over)
-----------------------------------------------

Release 1.3 changes the block's function by an ECO on the routed databases
of release 1.2.1 (``eco/pls_turn``). Its ``fsync_fast`` layout is signed off
(run record *PLS turn ECO, fourth sign-off run*, commit 30f6596); its
``fsync`` layout is not, since sign-off's equivalence leaves 9 registers
undecided, so the top should keep release 1.2.1's views until release 1.3 is
handed over in both configurations. What follows is what changes for the top
when it is, as far as this run's layouts show.

What changes:

* The decoder reads the 64 PLS symbols of codes 128 to 255 turned by +90
  degrees against the SOF, as release 1.3 reads DVB-S2X. Bit 15 of beat 0 of
  the configuration packet, ``pls_unturned``, selects the reading of release
  1.2 when set. It resets to 0, and release 1.2 ignored the bit, so a packet
  written for release 1.2 gets the turned reading (interface description,
  Configuration packet). Codes 0 to 127 and every port's protocol are as
  before.
* The views come from the ECO layouts, in ``build/pls_turn/CONFIG/views/``
  under the same file names, with their sums in ``SHA256SUMS`` there. The
  timing models were built anew and passed their check against the block
  (``make check-timing-model``). The clock arrivals move by 3 ps or
  less: ``clk_sym`` at ss without derate arrives from 2.7906 to
  3.1401 ns in ``fsync`` (2.7900 to 3.1485 ns in ``fsync_fast``).
* The LEF abstract is the same as release 1.2.1's but for the antenna
  figures of one pin, ``in_i[7]``, whose gate area on met3 rose from 0.2475
  to 0.7425 um2 in ``fsync`` (to 1.2375 um2 in ``fsync_fast``), so the top's
  antenna check should read the new abstract.
* The scan chains hold 7 (8) more flops: 9,906 in ``fsync`` and 11,300 in
  ``fsync_fast``, the longest still 1,249 (1,422) flops.
* The block's own setup slack at ss in func is smaller, +0.270 ns in
  ``fsync`` and +0.208 ns in ``fsync_fast`` (+1.147 and +0.894 ns before the
  ECO); sign-off's timing checks, the port budgets among them, pass on both
  layouts.

What does not change: the outline, the pins, their positions and layers, the
supply straps and grid, the clocks, the modes, the constraints and port
budgets, the resets and the number and order of the scan ports. Power on the
sign-off workload moves by less than 0.05 mW (84.55 and 108.77 mW,
estimates), and the static drop is the same (0.1405% and 0.0688%).

Changes since release 1.1
-------------------------

Release 1.2 adds clock gating to both configurations, which brings the power
on the workload from 109.0 to 84.5 mW in ``fsync`` and from 130.8 to
108.7 mW in ``fsync_fast`` (estimates). The outlines, the pin edges and
layers, the met5 straps, the port budgets and the modes are unchanged, but
the pins sit at the positions of the table above, the clock arrivals and
chain lengths are new, and the ``clk_sym`` trunk has three segments behind
a clkinv_16 at the pin, where it had two behind a clkbuf_16, so the pin loads
the top with 41.6 fF instead of about 9 fF. The SRAMs are clocked through
gates of their own, and the rail stacks along the trunk's east run are left
out, which raised sign-off's static drop to 0.1405% and 0.0688%.

Limitations
-----------

* Setup slack is +1.147 ns in ``fsync`` and +0.894 ns in ``fsync_fast`` at
  ss in func (+22.034 and +21.569 ns in shift), and hold slack is +0.135 ns
  at ff in both modes and both configurations. These are estimates, since
  the SRAM's view is typical only.
* The models hold each reset as a setup check against its clock pin, since a
  bound from the pin such as the block's own cannot be written as a Liberty
  arc. Both resets are asynchronous, and the block meets its own bound with
  9.08 ns (``fsync``) and 9.52 ns (``fsync_fast``) to spare, so the top can
  cut these checks (``set_false_path`` to the instance's reset pins).
* The reset threshold of 4,000 finds every clean frame between -0.25 and
  +0.25 cycle per symbol with 0.34 dB of level to spare, and random data
  reached 4,155 in 10^7 lags. The control processor can raise it in each
  configuration packet (specification, Bins and metric).
* The IR drop and the straps' share rest on the sign-off workload at tt and
  on the SRAM's typical-only view. Scan shift is given under Scan, and
  other traffic was not measured.
* Metal density and fill are not judged at block level. The GDS of the block
  has no metal fill, so fill and its density check are left to the top.
