Release 1.0
===========

Release 1.0 is commit 3841899. It was built with one ``make signoff`` in a
clean clone of that commit with an empty build folder: synthesis, every
layout stage, the ECO, the GDS, the whole sign-off with ``--record``, the
project's own checks on sign-off's extraction, the worst paths and the
hand-off views. The run took 78 minutes on 15 cores, 57 of them in sign-off,
and every step passed. The release run followed on the same layout, with the locked limits in
place, so that its lock check compared them.

.. code-block:: sh

   make signoff                                                  # 78 minutes, exit 0
   signoff run signoff/fsync.toml --release -j 11 --out build/signoff/release

The sign-off inside ``make signoff`` gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 414 s
   PASS  clocks       16 of 16 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  lvs          10 of 10 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 3406 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal those of the earlier
build of this layout, which is described at the end. The release run on the
same layout took 58 minutes and passed every check, the lock of the
limits and the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 443 s
   PASS  slack        48 of 48 items passed, 470 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  lvs          10 of 10 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 3439 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Netlist and outline
-------------------

Two cycles per transform is released, since it comes nearest the planned
36,000 cells (specification, Size). After the reset threshold moved to
4,000 the released netlist has 37,584 cells.

.. table:: Cells per unit of the released netlist (``make build/syn/units.txt``)

   ================  ======  =========
   Unit              Cells   Area um2
   ================  ======  =========
   ``fsync_corr``    11,864  120,324
   ``fsync_fft16``   7,809   82,876
   ``fsync_hdr``     6,426   71,512
   ``fsync_bins``    5,959   57,521
   ``fsync_line``    3,562   68,446
   ``fsync_cfg``     1,336   20,540
   top               502     7,073
   ``fsync_report``  126     3,244
   total             37,584  431,536
   ================  ======  =========

At synthesis of the RTL before the threshold change, one transform per cycle
gave 45,413 cells and two cycles per transform 38,119 (per unit in the
specification, Size). The one-cycle setting is the second speed grade. Its
twelve bench runs pass on the released RTL outside CI
(``BENCH_TRANSFORM_CYCLES=1 tb/run_bench.sh``, ``cycles_per_lag`` 5.000),
as they do at the default (10.000).

The outline follows from 46% utilization of the released netlist: die
3,446.78 by 1,724.48 um (5,943,903 um2, against the goal of at most
6,117,600), core 3,436.66 by 1,713.60 um (5,889,061 um2), 45.98% at the
floorplan and 50.79% routed.

Sign-off figures
----------------

.. table:: Sign-off figures of release 1.0 (paths through the SRAMs and the SRAM power rest on its typical-only view, so they are estimates)

   ==================================  ======================  ==================
   Figure                              Value                   Limit
   ==================================  ======================  ==================
   Setup slack, func, ss               +0.839 ns               0
   Setup slack, shift, ss              +21.944 ns              0
   Hold slack, ff (both modes)         +0.141 ns               0
   Mean clock arrival at ss            3.266 ns
   Clock skew (sign-off's figure)      0.364 ns
   Port skew                           0.182 ns
   Clock-pin slew at typical           105 ps                  150 ps
   Power on the workload               109.0 mW
   Static IR drop                      0.036% (0.64 mV)        3%
   Synthesized cells, placed cells     37,584, 57,870
   Cell area, utilization              657,666 um2, 50.79%
   Wire length                         2,312,957 um
   DRC markers                         0                       0
   Coverage, lines and branches        99.5%, 98.5%
   Mutants caught                      96.7%, 95.0% control
   Cycles per lag                      10.0                    at most 10.0
   ==================================  ======================  ==================

Own checks
----------

``make own-checks`` ran on the final database with sign-off's own SPEF at
ss. Every item passed, and the summary is:

.. code-block:: text

   scan_ports                            0        0  PASS
   clock_insertion_clk_sym         3.612ns    3.8ns  PASS
   clock_skew_clk_sym              0.392ns    0.7ns  PASS
   clock_insertion_clk_rpt         0.600ns    3.8ns  PASS
   clock_skew_clk_rpt              0.007ns    0.7ns  PASS
   estimate_total_cap                -0.9%       8%  PASS
   estimate_net_cap                  93.2%      90%  PASS
   estimate_path_delay               +2.0%       5%  PASS
   margin_place                   +0.162ns   0.30ns  PASS
   margin_cts                     -0.004ns   0.20ns  PASS
   margin_global_route            -0.211ns   0.10ns  PASS
   margin_detailed_route          -0.142ns   0.00ns  PASS
   scan_shift                            0        0  PASS
   four_state                            0        0  PASS
   own-checks: PASS

The estimate judges net capacitance as the driver sees it, the wire and the
pins on it. On the wire alone the total is -1.4% and 83.8% of the 5,670 nets
over 100 um lie within 15%, which is not judged. The scan shift went through
all nine chains (1,231, 1,246, 1,230, 1,233, 1,230, 1,230, 1,231, 1,230 and
38 flops) with 0 errors.

Worst paths
-----------

``make report-paths`` gives the setup slack in func at ss, on sign-off's
SPEF, of the requirements' known risks and of each port group:

.. code-block:: text

   window selection into the transform    3.409 ns  u_fft16.timing[2]$_DFF_PN0_/Q -> u_fft16.input_q[1][0]$_DFF_P_/D
   constant multipliers                   0.839 ns  u_fft16.halves.twiddle[3].odd.large_q[4]$_DFF_P_/Q -> u_fft16.halves.twiddled_q[3][12]$_DFF_P_/D
   SRAM read data                         3.232 ns  u_line.g_segment[1].g_bank[1].sram.macro/dout0[20] -> ...read_data[20]$_DFFE_PP_/D
   accumulator loop                       1.333 ns  u_bins.rotating.older[1][0]$_DFF_P_/Q -> u_bins.rotating.newer[1][19]$_DFF_P_/D
   in_* inputs                            1.752 ns  in_valid -> fill[12]$_DFFE_PP0P_/D
   in_ready output                        1.440 ns  u_sym_reset.second$_DFF_PN0_/Q -> in_ready
   out_ready input                        2.038 ns  out_ready -> u_report.waiting$_DFFE_PN0P_/D
   out_* and seed_* outputs               3.962 ns  count[0]$_DFFE_PP0P_/Q -> out_valid
   rpt_ready input                        9.451 ns  rpt_ready -> u_report.rpt_valid$_DFFE_PN0P_/D
   rpt_* outputs                          8.764 ns  u_report.rpt_data[23]$_DFFE_PP_/Q -> rpt_data[23]

The worst func path of the block is a twiddle sum of the transform. The
SRAM read path (after the falling edge) has 3.2 ns to spare, an estimate
since it rests on the SRAM's typical view.

Stages
------

.. table:: Worst func setup slack at ss and hold slack at ff by stage

   ===================  ==========  ==========  ==========================================
   Stage                Setup (ns)  Hold (ns)   Parasitics
   ===================  ==========  ==========  ==========================================
   place                +0.763                  placement estimate, ideal clocks
   cts_design           +0.601      +0.051      placement estimate, after the tree's slews
   cts                  +0.484      +0.106      global routes, after repair
   grt_design           +0.488      +0.107      global routes, after slew repair
   global_route         +0.488      +0.107      global routes, after repair
   detailed_route       +0.699      +0.089      router's extraction
   eco                  +0.697      +0.146      router's extraction
   sign-off             +0.839      +0.141      sign-off's extraction
   ===================  ==========  ==========  ==========================================

Before and after
----------------

.. table:: First sign-off against release 1.0

   =======================================  ==========================  ==========================
   Item                                     First sign-off              Release 1.0
   =======================================  ==========================  ==========================
   Transform setting, cells                 one cycle, 45,818           two cycles, 37,584
   DRC markers (npc.2)                      19                          0
   clk_sym insertion, own check             3.94 ns                     3.61 ns
   Nets within 15% (judged figure)          89.2% (wires)               93.2% (wires and pins)
   Stage margins missed                     place, cts                  none
   Worst func setup at ss                   +0.126 ns (scan_in)         +0.839 ns (transform)
   Hold at ff                               +0.105 ns                   +0.141 ns
   ECO inputs from earlier sign-off runs    parasitics and antennas     none
   =======================================  ==========================  ==========================

Causes and fixes
----------------

npc.2. Every cell's nitride poly cut runs to both side edges, so abutted
cells merge it. The npc of and2_0 and conb_1 steps back from its side by
0.16 and 0.255 um, which leaves a notch narrower than the 0.27 um spacing
beside a neighbour whose npc spans other rows. The set-up now reads the
cell GDS and the deck's npc.2 rule at build time and pads every such cell by
one site on both sides.

Clock. Clock inverters switch a long segment in about 0.25 ns at ss,
against 0.37 ns for clock buffers, so the trunk is two inverter segments of
about 1.2 mm behind a buffer at the pin. Smaller leaf copies of the clock
gates (six registers within 60 um) made the builder's tree shallower. A
spine to two or four sub-roots made the tree later, because the builder
balanced the sub-trees against each other. The latest sink at the clock
stage went from 4.13 ns with the first two-cycle netlist to 3.51 ns.

Scan ports. In func the setup checks from ``scan_in`` and to ``scan_out``
are dropped, since ``scan_en`` is low and these ports reach only the chains;
``make check-scan-ports`` shows this on the netlist, and hold stays checked.

Margins. Each stage's shift is now measured on the same endpoints after the
new stage's slew repair. The clock stage's repair works on global routes,
since placement's estimate read up to 1.2 ns more hopeful than the first
global routes on the same endpoints; that shift fell to -0.004 ns.

Estimate. The router's own extraction read about 10% more capacitance than
the plain OpenROAD session that sign-off uses, so the per-layer values had
been fitted to the wrong reference. They were refitted to sign-off's kind of
extraction, and the own checks extract that way.

ECO. It no longer reads earlier sign-off runs. It extracts the routed
database itself and checks antennas as sign-off does (a plain OpenROAD
session with the flow platform's LEFs), since the router's own check read
the met4 ratios of long nets into small gates 3 to 8 times lower. Pins
within 10% of a limit get a diode, and pins that still break it a buffer.
On this layout the ECO repaired 135 pins, then 7 in a second round.

Also fixed on the way: an input (``in_tag``) whose port buffer a later
repair took away, and 33 clock-gate enable pins behind a rebuffered
``scan_en`` inverter with edges up to 2.1 ns, which repairs did not see
under the case analysis.

Earlier build
-------------

The first build of this release, in a clean clone of commit 3d54c70, was
stopped before sign-off because its ECO left seven gate pins over the
antenna limit. The ECO then gained the buffer beside such a gate (commit
8ecf547), and ``make signoff`` went on from the routed database. Its
sign-off failed on one item only, the npc.2 pending row that it read before
the list was emptied (commit 8cc2a16), and a release run on that layout
passed (SIGNOFF PASS, 29 passed). The build above was made again from
commit 3841899, so that one run of a clean checkout gives the signed-off
layout. Its sign-off figures, layout picture and own-check figures are the
same as the earlier build's.

Not checked
-----------

Metal density and fill are not judged at block level. The project's own
equivalence job gives no answer on the final netlist, whose 1,809
clock-gate copies from the tree builder have no partner in the RTL. It was
run four times on this layout, with a budget of 1,800 s each:

.. table:: Equivalence of the final netlist with the RTL (own job, 4 threads)

   ==============================================  ==================================================
   Setting                                         Result
   ==============================================  ==================================================
   as in CI (registers free, mode replace)         no answer after 540 s, 1,865 registers unpartnered
   both resets named, cloned gates allowed         no answer, search budget spent at 1,530 s
   the same, registers paired                      no answer at once: 248 RTL clock gates unpartnered
   the second, unset registers chosen after reset  no answer, search budget spent at 1,416 s
   ==============================================  ==================================================

Sign-off's equivalence and RTL checks pass on this netlist, and the own job
passes on the synthesized and placed netlists in CI. The bench with
registers started at random values stops at its first reset check (see the
testbench description).

.. image:: images/release-1.0.png
   :width: 600
   :alt: Routed fsync of release 1.0
