First route
===========

The placed database of the first placement run was taken through the clock
tree, global and detailed routing, an ECO stage and the GDS merge. The
synthesized netlist is the same (45,670 cells, 11,292 registers, 19 clock
gates and eight SRAMs). Placement was made again once the set-up's wire values
had changed, and now ends at +0.518 ns in func. The router ran on 8 threads. From the placed database
to the GDS the flow takes about five minutes:

.. code-block:: sh

   make final gds images
   make check-clock CHECK_DB=build/fsync/final.odb
   make signoff-quick

.. table:: Run time of each stage

   =====================  ========
   Stage                  Wall
   =====================  ========
   Clock tree and repair  2 min 10 s
   Global route           46 s
   Detailed route         41 s
   ECO round              1 min 10 s
   GDS merge              20 s
   Sign-off, 8 groups     12 min
   Equivalence check      10 min, no answer
   =====================  ========

Clock tree
----------

``clk_sym`` enters at (145.6, 0) um. The trunk runs north along the west edge
to the channel's centre line (y 877 um) and east along it to the centre of the
core, 2,475 um in two segments, with ``clkbuf_16`` repeaters at the pin and at
(506.9, 875.8) um on double-width, double-spacing met3 and met4. The tree
builder's own root buffer stands at the centre and takes the place of the last
repeater. The builder then builds the tree from there with a skew bound of
0.3 ns, from clock buffers and clock inverters alone.

The 19 clock gates of the netlist are copied to the leaves: each copy drives
at most eight registers within 80 um and stands among them, so that it takes
the place of a leaf buffer. There are 1,523 gates after the copies. Each copy
takes its test enable from the scan_en leaf of its own registers. ``clk_rpt``
(38 registers) gets its own tree of three levels.

.. table:: Insertion delay and skew at ss with the late derate (``make check-clock``)

   ==========================  ===============  ===============  =====
   Clock                       Insertion (ns)   Skew (ns)        Limit
   ==========================  ===============  ===============  =====
   ``clk_sym``, placement      3.710            0.255            3.8, 0.7
   ``clk_sym``, extracted      3.941            0.382            3.8, 0.7
   ``clk_rpt``, extracted      0.596            0.005            3.8, 0.7
   ==========================  ===============  ===============  =====

The insertion delay misses its limit by 0.14 ns once the wires are extracted.
The trunk and the root take 1.59 ns to the centre against the 1.3 ns of the
budget. The double-width segments of 1.24 mm carry 0.20 and 0.28 pF, and the
root sees a 0.44 ns edge. Six levels of the builder follow (1.6 ns) and the gate
copy at the leaf (0.46 ns). Without the 5% late derate the latest sink is at
3.75 ns. The sign-off's clocks group passed, with a clock-pin slew of 127 ps
at typical.

Every cell on a clock net is a clock buffer, clock inverter or clock gate
(2,041 clock nets, checked by the clock stage and again by the ECO). The
builder picks among all buffers unless the others are barred, so they are
barred while it runs.

Routing
-------

Global routing uses met1 to met4 for signals and met3 to met4 for the trunk
and the upper tree, with capacity cut by 0.45, 0.35, 0.1 and 0.1 on met1 to
met4. It used 17.4% of the tracks. Thirty gcell edges end over the adjusted
capacity by 32 tracks in total, all with free tracks, and no edge is short of
tracks. The tightest area is at (1490, 800) um, in the channel's centre, at
98%.

Setup fell by 0.88 ns from the clock tree's estimate to the first global
routes and was repaired back to +0.077 ns. Antenna repair at global route
left no violation by the router's check. Detailed routing went from 775
violations to none in six passes, and cured 457 antenna violations on the
way. Fill cells (fill_1 to fill_8) close the rows. No metal fill was added,
since the decks do not judge density here and fill is checked for shorts.

.. table:: Worst slack at each stage (ns), setup at ss, hold at ff

   ====================  ===============  ======  ==========  ===========
   Stage                 func setup, TNS  shift   func hold   shift hold
   ====================  ===============  ======  ==========  ===========
   Placement (ideal)     +0.518, 0        +19.68
   Clock tree            +0.095, 0        +20.24  +0.096      +0.096
   First global routes   -0.783, -21.2    +19.53  +0.102      +0.102
   Global route          +0.077, 0        +19.36  +0.102      +0.102
   Detailed route        +0.113, 0        +20.35  +0.096      +0.096
   ECO                   +0.113, 0        +20.35  +0.096      +0.096
   Sign-off              +0.126, 0        +20.74  +0.105      +0.105
   ====================  ===============  ======  ==========  ===========

The stages up to global route time estimated wires, the later ones the
kit's extraction rules of the RC corner (calibre max at ss, min at ff).
Sign-off read 0.03 ns better for setup than the flow's own extraction, and
0.01 ns closer for hold. The clock stage did not reach its margin of 0.20 ns: its worst endpoints are the
first flops of the scan chains in func, behind ``scan_in`` with the tester's
10 ns and a hold delay cell.

.. table:: Worst endpoints in func at ss after the ECO

   ==================================================================  ========
   Endpoint                                                            Slack ns
   ==================================================================  ========
   ``u_line.g_segment[0].g_bank[0].sram.read_data[13]`` (SCD)          0.09
   ``seed_corr_i[12]`` (SCD)                                           0.11
   ``u_line.g_segment[2].g_bank[0].sram.read_data[5]`` (SCD)           0.14
   ``u_hdr.stage[3].line[0][0]`` (SCD)                                 0.17
   ``u_report.crossing[24]`` (SCD)                                     0.28
   ==================================================================  ========

The cells cover 752,190 um2 without fill and taps (68,286 cells), against
513,277 um2 in the netlist. The clock tree, gate copies and repairs added 350
delay cells, 1,504 gate copies and most of the 1,757 clkbuf and 548 clkinv
cells (repair also takes small clkbufs for data).

ECO rounds and sign-off
-----------------------

Each ECO round starts from the routed database, reads the parasitics and the
antenna reports of the sign-off runs so far, repairs, and routes the touched
nets again. The diodes and buffers of every report are put in again in each
round, so the rounds build on each other. A sign-off run empties its folder,
so ``make eco-round`` keeps its antenna report and parasitics under
``build/fsync/eco`` for the rounds to come:

.. code-block:: sh

   make signoff-quick      # the eight groups on build/fsync/final.def
   make eco-round          # keeps this run's antenna report and parasitics
   make final gds          # the next round

.. table:: Quick sign-off groups on the layouts of the run

   ==========  =========  ========  ========  ========  ========
   Group       First      scan_en   ECO 1     ECO 2     ECO 3
   ==========  =========  ========  ========  ========  ========
   slack       PASS       PASS      PASS      PASS      PASS
   electrical  FAIL       PASS      PASS      PASS      PASS
   clocks      PASS       PASS      PASS      PASS      PASS
   routing     PASS       PASS      PASS      PASS      PASS
   antenna     14 nets    13 nets   2 nets    1 net     PASS
   placement   PASS       PASS      PASS      PASS      PASS
   macros      PASS       PASS      PASS      PASS      PASS
   grid        PASS       PASS      PASS      PASS      PASS
   ==========  =========  ========  ========  ========  ========

All eight groups pass on the final layout, which is the best verdict that a
partial run gives (SIGNOFF PARTIAL). Setup is +0.126 ns at ss and hold
+0.105 ns at ff in both modes, and the clock pins see at most 127 ps of slew
at typical. The worst hold path at ff runs from ``u_rpt_reset.second`` to
``u_report.acknowledge`` (+0.163 ns in func).

The routing group found no router violation and no open, short or wire
outside the die, and reported 2,678,796 um of signal wire and 501,139 vias.

GDS
---

``flow/gds.py`` reads the final DEF in KLayout with the sky130hd layer map,
replaces each cell's abstract with the kit's layout and the SRAM's, and
copies the block pins from datatype 16 to the drawing datatype 20. The LEFs
are named with their full paths, since the technology file's paths count
from the DEF's folder. The GDS is ``build/fsync/final.gds`` (131 MB) and is
not committed. The picture is ``runs/images/first-route.png``.

Changes during the run
----------------------

The first tree listed the 19 gated nets for the builder. Their trees took
1.8 to 2.4 ns behind the gates and the tree from the tap did not wait for
them, so registers behind ``u_line.p3_gate`` were clocked at 7.4 ns and the
skew was 3.3 ns. Building the gated trees first made the builder balance them,
but then every register waited for the slowest gate. The gates are now copied
to the leaves, where a copy is no slower than a leaf buffer, and the builder
may use clock inverters, which are about half as slow as clock buffers at ss.

The builder put its root buffer beside the last trunk repeater, which then
only added its delay. The root now takes the repeater's place, which saved
0.21 ns.

Sign-off held 12,387 pins to the 0.5 ns slew limit that the flow never saw,
with 2 ns edges on ``scan_en``. Its tree had been kept from repairs, and the
repairs skip a net under case analysis anyway. The clock stage now repairs
the tree once with the case analysis lifted, which took 817 buffers. An
earlier version also hung every gate copy on the original gate's enable leaf;
each copy now uses the leaf of its own registers.

A first guess put a diode beside each of the 256 gates that an SRAM output
drives, which changed nothing, since repair had already put buffers there;
those diodes were taken out again. The router's antenna check passed nets
that sign-off's check_antennas failed
by up to 6%: long met4 runs into register D pins, and one into ``din0[7]`` of
an SRAM at 1.8 times the limit. A diode beside each named register pin cured
the first kind. The SRAM pin is on met4, where sign-off counts no diode's gate
area, so it gets a buffer beside it instead.

.. table:: Before and after

   =======================================  ==============  ==============
   Figure                                   First try       Final
   =======================================  ==============  ==============
   ``clk_sym`` insertion delay, estimated   7.41 ns         3.71 ns
   ``clk_sym`` skew, estimated              3.32 ns         0.26 ns
   Pins over the slew limit at ss           12,387          0
   Nets over the antenna rule               14              0
   =======================================  ==============  ==============

Not checked
-----------

ECO settings given on make's command line were lost at the next plain make
call, which rebuilt the ECO without them and brought the 13 antenna nets
back. They now live in ``build/fsync/eco`` and are found there.

The insertion delay of ``clk_sym`` is 0.14 ns over its limit after
extraction. The equivalence checker could not decide the final netlist
(exit 2, no answer) in 10 minutes: it found no partner for the 1,504 gate
copies and for 12 registers of the reference. The gate copies must be proven
before this layout goes further, or the checker given the copies as clones.
DRC and LVS of the GDS, power and IR drop, and the correlation of estimates
with extraction were not run. The clock stage misses its setup margin, so the
measured shifts (placement to clock tree -0.42 ns, clock tree to first global
routes -0.88 ns, global route to detailed route +0.04 ns, flow to sign-off
+0.09 ns) should replace the first estimates of the margins.
