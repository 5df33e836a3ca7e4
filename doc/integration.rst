Skarn-FSYNC integration notes
=============================

``fsync`` is a hard block of 3,497.84 by 1,748.96 um for the top level of
the demodulator, in sky130hd. It sits between timing recovery on its west
side and the carrier loop on its east side, with the control processor's
report port on the north edge and the symbol clock and the test pins on the
south edge. It has two clocks, ``clk_sym`` at 80 MHz and ``clk_rpt`` at
50 MHz, which are asynchronous to each other, and one supply pair, ``vccd1``
and ``vssd1``. This page gives what the top level must provide and what it
gets. The ports themselves are described in the interface description.

Figures marked as measured come from the routed block that the views were
last built from. They move with each new layout, ``make views`` measures them
again, and ``build/fsync/views/check/figures.txt`` collects the chain
lengths, clock arrivals and check results of the last build.

Outline and pins
----------------

The outline is a rectangle from (0, 0) to (3,497.84, 1,748.96) um, with the
origin at the lower left corner. The signal pins lie on the edges,
on met3 on the west and east edges and on met2 on the north and south edges.
Each met3 pin is 0.8 by 0.3 um and each met2 pin 0.14 by 0.485 um.

.. table:: Pin map (positions measured)

   ==========================================  =====  =====  ==========================
   Pins                                        Edge   Layer  Span along the edge (um)
   ==========================================  =====  =====  ==========================
   ``in_valid``, ``in_tag``, ``in_i``,         west   met3   y 907.5 to 1,055.7
   ``in_q``, ``in_ready``
   ``out_valid``, ``out_ready``, ``out_sof``,  east   met3   y 832.7 to 896.6
   ``out_i``, ``out_q``
   ``seed_bin``, ``seed_corr_i``,              east   met3   y 1,046.2 to 1,280.1
   ``seed_corr_q``, ``seed_pls``
   ``clk_rpt``, ``rst_rpt_n``, ``rpt_valid``,  north  met2   x 1,736.3 to 1,813.6
   ``rpt_ready``, ``rpt_data``
   ``clk_sym``, ``rst_sym_n``                  south  met2   x 144.7 to 145.6
   ``scan_en``, ``test_mode``, ``scan_in``,    south  met2   x 1,683.8 to 1,813.6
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
taking turns every 13.6 um. There are 64 ``vssd1`` straps, the lowest at
y = 18.24 um, and 63 ``vccd1`` straps, the lowest at y = 31.84 um, each net
at a pitch of 27.2 um. Each strap ends 5.06 um inside the west edge, and
4.49 um (``vssd1``) or 5.06 um (``vccd1``) inside the east edge. The SRAMs
and the standard cells are fed from these straps through a met4 grid inside
the block, and nothing else in the block joins ``vccd1`` or ``vssd1``.

Since met5 is the top metal of sky130, the top level can reach the straps
only in line on met5. Its straps must run on the rows that the abstract
leaves open and join every block strap at both ends, so each of the 127
straps is fed from the west and from the east. In a trial top, the
standard grid generator stopped its met5 straps 3.2 um short of the block
outline and left the block unconnected, so the joins must be drawn by the
top's own script.

Sign-off's static IR drop of the block, 0.036% on the worse rail (0.64 mV on
``vssd1``), held every point of every strap at the supply voltage. It rests
on the power of the block on the sign-off workload, 130.1 mW, which is an
estimate because the SRAMs have a typical-only view. The top cannot hold a strap along
its length, so the straps' own resistance adds to the block's share. Each
strap is about 3,488 um of met5 at 0.0285 ohm a square, or 62 ohm, and
carries about 1.15 mA (72.3 mA of each rail over 63 straps). Fed at both
ends with the current drawn evenly along it, a strap drops I R / 8, or
8.9 mV (0.50% of 1.8 V), at its middle. We therefore take the block's share
as 0.036% + 0.50%, or about 0.54% per rail (estimate), which leaves the top
about 2.46% of the 3% limit for its own grid up to the strap ends. A strap
fed from one end only would drop about 2.0% by itself.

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
   ``clk_sym``  ss      3.601          3.390, 3.754                  3.221, 3.941
   ``clk_sym``  ff      1.380          1.309, 1.423                  1.244, 1.494
   ``clk_rpt``  ss      0.566          0.563, 0.568                  0.535, 0.596
   ``clk_rpt``  ff      0.227          0.226, 0.229                  0.214, 0.240
   ===========  ======  =============  ============================  ===========================

The port budgets count from the mean arrival, so the top level must clock
the registers that talk to these ports at that insertion delay, 3.60 ns
for ``clk_sym`` and 0.57 ns for ``clk_rpt`` at ss. The timing models carry the
earliest and latest arrival without derate as the clock-tree delay of each
clock pin, which a clock tree builder at the top can balance against. The
spread of ``clk_sym`` (0.36 ns at ss without derate) is within the 0.7 ns
skew limit, but its latest arrival with derate misses the 3.8 ns insertion
limit (see `Limitations`_). Each clock pin loads the top with about 10 fF
(9.1 fF on ``clk_sym`` and 10.1 fF on ``clk_rpt`` at ss), the input of the
first buffer of the tree and its wire.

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
example, ``in_*`` get ``-max 8.781`` (5.0 + 3.781) and ``-min 1.311`` on the
current layout. A plain number earns no common-path credit on the clock
trunk, so these constraints are up to 0.20 ns tighter on setup and 0.08 ns on
hold at the outputs than the signed-off ones, and never looser.

Resets
------

``rst_sym_n`` and ``rst_rpt_n`` are active low and may be asserted at any
time, with no timing to either clock. Each is released inside the block on
the second rising edge of its own clock after the pin rises, through a
two-stage synchronizer. No port takes a transfer while the logic behind it is
in reset, and the first rising edge after the release can take one.

A reset of one domain alone is safe. Resetting ``clk_sym``'s domain clears
the delay line, the search, the configuration (code index 0, threshold 5,000)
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
   0          ``scan_in[0]``   ``scan_out[0]``   ``clk_sym``  1,421
   1          ``scan_in[1]``   ``scan_out[1]``   ``clk_sym``  1,404
   2          ``scan_in[2]``   ``scan_out[2]``   ``clk_sym``  1,406
   3          ``scan_in[3]``   ``scan_out[3]``   ``clk_sym``  1,405
   4          ``scan_in[4]``   ``scan_out[4]``   ``clk_sym``  1,405
   5          ``scan_in[5]``   ``scan_out[5]``   ``clk_sym``  1,404
   6          ``scan_in[6]``   ``scan_out[6]``   ``clk_sym``  1,405
   7          ``scan_in[7]``   ``scan_out[7]``   ``clk_sym``  1,404
   8          ``scan_in[8]``   ``scan_out[8]``   ``clk_rpt``  38
   =========  ===============  ================  ===========  =====

The chains hold 11,292 flops in all, and loading the longest takes 1,421
shift cycles, or 71 us at 20 MHz.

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
   ``fsync_ss.spef``              parasitics with the kit's max rules, for the ss corner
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
`Limitations`_) agrees within 6 ps (``make check-timing-model``, which fails
beyond 20 ps). No port path passes
through an SRAM, so the port arcs do not rest on the SRAM's typical-only
view.

For flat timing across the boundary, read ``fsync_physical.v`` and the SPEF
of the corner with ``read_spef -path`` for the instance. The fill and tap
cells in it have no timing view and stay empty. With ``fsync.v`` the timer
warns about the antenna diodes that the SPEF names, which changes nothing.
For LVS at the top, take ``fsync_lvs.v`` with ``final.gds``.

Limitations
-----------

The block is not signed off. These figures are from the sign-off run of the
current layout and from the view build, and they will be measured again on
the final layout.

* DRC fails on 19 npc.2 markers, where a ``sky130_fd_sc_hd__and2_0`` abuts
  another cell. The fix needs a new synthesis and layout.
* The latest ``clk_sym`` arrival with derate is 3.94 ns against the 3.8 ns
  insertion limit (3.87 ns on sign-off's extraction).
* Setup slack is +0.126 ns at ss (an estimate, since the SRAM's view is
  typical only) and hold slack +0.105 ns at ff.
* The flow's own extraction, which the SPEF and the timing views use, gives
  10.3% more net capacitance than sign-off's at ss (529.1 against 479.6 pF) and
  6.4% more at ff. The mean ``clk_sym`` arrival at ss is 3.601 ns here against
  3.516 ns at sign-off, so the views are slightly pessimistic.
* The models hold each reset as a setup check against its clock pin (about
  0.5 ns at ss and 0.1 ns at ff), since a bound from the pin such as the
  block's own cannot be written as a Liberty arc. Both resets are
  asynchronous, and the block meets its own bound with 8.2 ns to spare, so
  the top can cut these checks (``set_false_path`` to the instance's reset
  pins).
* Metal density and fill are not judged at block level. The GDS of the block
  has no metal fill, so fill and its density check are left to the top.
