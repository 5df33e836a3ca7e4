fsync_fast: first route and sign-off
====================================

The grade of one transform per cycle went from synthesis to a signed-off
layout in one pass, with the settings and scripts of ``fsync``. We built it
with ``make CONFIG=fsync_fast final gds`` at commit 17dd004 (12 threads) and
ran the whole sign-off on it with ``--record``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 925 s
           note: survivor 103 (control): rtl/fsync_hdr.sv:386: u_hdr.v_valid is never reset
   PASS  lvs          10 of 10 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 3298 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fsync_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 55 minutes on 15 cores beside other jobs, and its largest
process held 10.4 GB.

.. image:: images/fsync_fast-first-route.png
   :width: 600
   :alt: Routed fsync_fast, SRAMs in two rows of four around the central channel

Netlist and outline
-------------------

Synthesis of the same RTL with ``rtl/fsync_grade_fast.sv`` gave 45,203
cells, against 37,584 for ``fsync``. The transform (11,062 against 7,809)
and the bins (10,180 against 5,959) account for the difference. The
floorplan script sized the outline at 46% and 2:1 from this netlist:
3,496.46 by 1,748.96 um, 6.1152 million um2 by sign-off against the goal of at
most 6,117,600. Placement swapped 11,292 flops into nine chains.

The synthesized netlist of ``fsync`` from the same commit is byte-identical
to the one of release 1.0 (``cmp`` against the netlist of the clean build of
3841899), so the change of how the top takes its default left the released
grade as it was.

Stages
------

.. table:: Worst func slack at ss after each stage's repair, and sign-off

   ==============  ==========  ==============
   Stage           Setup (ns)  Hold at ff (ns)
   ==============  ==========  ==============
   place           +1.039
   cts             +0.600      +0.115
   global route    +0.600      +0.116
   detailed route  +0.792      +0.095
   eco             +0.790      +0.139
   sign-off        +0.870      +0.138
   ==============  ==========  ==============

The ECO repaired 157 gate pins within 10% of an antenna limit in its first
round, 3 in the second and none in the third, and left 0 router violations.

The stage margins of ``flow/lib/kit.tcl`` hold on this grade
(``make CONFIG=fsync_fast check-margins``), so none was reset:

.. code-block:: text

   margins: place           margin 0.30 ns, place +1.039 ns, cts_design +0.869 ns, fall +0.170 ns, PASS
   margins: cts             margin 0.20 ns, cts +0.600 ns, grt_design +0.600 ns, fall +0.000 ns, PASS
   margins: global_route    margin 0.10 ns, global_route +0.600 ns, detailed_route +0.792 ns, fall -0.192 ns, PASS
   margins: detailed_route  margin 0.00 ns, eco +0.790 ns, sign-off +0.870 ns, fall -0.080 ns, PASS

Clock
-----

The distribution of ``fsync`` served unchanged. The trunk is 2,474 um
(2,450 in ``fsync``) in two segments, and 19 clock gates became 1,701 leaf
copies for 11,262 sinks. On sign-off's extraction:

.. table:: clk_sym from the pin to the latest sink, at ss with the late derate

   ============================  =======  =========  ==============
   Segment                       Budget   ``fsync``  ``fsync_fast``
   ============================  =======  =========  ==============
   pin and trunk to the centre   1.3 ns   1.22 ns    1.30 ns
   tree to the leaf clusters     1.9 ns   1.89 ns    1.76 ns
   leaf clock gate copy          0.5 ns   0.51 ns    0.48 ns
   total                         3.7 ns   3.61 ns    3.54 ns
   ============================  =======  =========  ==============

The trunk uses its whole budget, because the tree builder gave its last
segment a clkinv_16 to drive where ``fsync`` has a clkinv_8. Skew is
0.364 ns. With the early derate on the earliest sink it reads 0.667 ns,
which is not judged.

Own checks and known risks
--------------------------

Every own check passed on sign-off's extraction of this layout:

.. table:: Own checks of fsync_fast

   ====================================  ===============  ===========
   Check                                 Result           Limit
   ====================================  ===============  ===========
   clk_sym insertion, skew               3.537, 0.364 ns  3.8, 0.7 ns
   clk_rpt insertion, skew               0.609, 0.005 ns  3.8, 0.7 ns
   total net capacitance, nets > 100 um  -1.4%            8%
   nets within 15%                       94.1%            90%
   200 worst paths within 5%             worst +1.6%      5%
   scan ports                            0 stray          0
   scan shift, nine chains               0 errors         0
   four-state run, twelve runs           0 unknown        0
   ====================================  ===============  ===========

The worst path of the design is a constant multiplier of the transform, now
used every cycle:

.. code-block:: text

   paths: window selection into the transform    4.983 ns  u_fft16.timing[4]$_DFF_PN0_/Q -> u_fft16.input_q[1][0]$_DFF_P_/D
   paths: constant multipliers            0.869 ns  u_fft16.full.first_i[6][3]$_DFF_P_/Q -> u_fft16.full.twiddle[6].diagonal.product_i[18]$_DFF_P_/D
   paths: SRAM read data                  3.580 ns  u_line.g_segment[1].g_bank[1].sram.macro/dout0[1] -> u_line.g_segment[1].g_bank[1].sram.read_data[1]$_DFFE_PP_/D
   paths: accumulator loop                1.661 ns  u_bins.accumulator[7][0]$_DFF_P_/Q -> u_bins.accumulator[7][18]$_DFF_P_/D

The SRAM read path is an estimate, since the SRAM's view is typical only.

Power
-----

Sign-off gave 130.82 mW on the workload (109.03 in ``fsync``). By group
(``make CONFIG=fsync_fast power-split``, estimates): clock network 22.70,
registers 26.23, combinational logic 24.05, SRAMs 17.70 by Liberty and
40.00 assumed, leakage 0.14 mW. Static IR drop is 0.036% on ``vssd1``.

Not checked
-----------

The own equivalence job was run on the placed netlist only, in CI. The
hand-off views were built and checked (``make CONFIG=fsync_fast views``:
abstract check and timing-model check pass), but nothing at a top level has
read them.
