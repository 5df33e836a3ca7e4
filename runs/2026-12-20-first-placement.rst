First placement
===============

The first synthesized netlist of the full RTL (``build/syn/fsync.v``, 45,670
cells, 11,292 registers, 19 clock gates and the eight SRAMs) was taken
through the floorplan, the scan swap and stitch, and placement at ss with
``make place``. The router ran on 8 threads, and the three stages took 46 s
together. The floorplan check, the picture and the sign-off's early checks
followed, and the equivalence target of ``tools/tools.mk`` ran on the stitched
netlist after global placement (``EQUIV_NETLIST=build/fsync/gplace.v``,
``EQUIV_REMOVE=scan_out``):

.. code-block:: sh

   make place
   make check-floorplan
   make images
   signoff run signoff/fsync.toml --early build/fsync/place.def --out build/signoff/early

Floorplan
---------

The synthesized cells cover 513,277 um2 and the SRAMs 2,276,308 um2, so the
core at 46% is 3,488.18 by 1,738.08 um in a die of 3,498.30 by 1,748.96 um.
The SRAM columns stand about 151 um apart and as far from the core's east
and west edges. The rows lie 41.3 um (north) and 46.6 um (south) from the die
edge, and the central channel is 828 um high. Segment A takes the west column
and segment D the east column, with bank 0 of each segment in the north row.

.. code-block:: text

   floorplan: cells 513277 um2, macros 2276308 um2, core 3488.18 x 1738.08 um, die 3498.30 x 1748.96 um, utilization 46.01%
   floorplan: column at x 156.40: u_line.g_segment[0].g_bank[0].sram.macro (R0), u_line.g_segment[0].g_bank[1].sram.macro (MX)

Scan
----

All 11,292 flops became scan flops. Eight chains of 1,404 to 1,419 flops run
in ``clk_sym`` and one of 38 in ``clk_rpt``. Twenty flops were found to be
synchronizer first stages, and each is followed in its chain by its second
stage. The ``scan_en`` tree has 512, 32 and 2 buffers on its three levels.

Results
-------

.. table:: Placement at ss, 1.60 V, 100 C, ideal clocks

   ==============================  ================  =================
   Figure                          Global placement  After repair
   ==============================  ================  =================
   Cells (no taps, no SRAMs)       65,030            63,783
   Taps                            48,161            48,161
   Utilization with taps                             50.1%
   func worst slack, TNS (ns)      +0.091, 0.000     +0.472, 0.000
   shift worst slack, TNS (ns)     +22.031, 0.000    +22.076, 0.000
   ==============================  ================  =================

Timing-driven placement added buffers for 14.5% of the cell area on its first
pass and 1.8% on the second. The repair after it fixed 210 slew and 12
capacitance limits, and setup repair to the stage's margin of 0.30 ns removed
3,364 buffers, inserted 1,799 and resized 14,097 cells. The layout holds
18,113 more cells than the netlist.

.. table:: Worst endpoints in func

   =====================================================  ========
   Endpoint                                               Slack ns
   =====================================================  ========
   ``u_bins.square_q[8][19]``                             0.47
   ``u_hdr.low_0[21]``                                    0.51
   ``u_hdr.low_0[20]``                                    0.54
   ``u_fft16.twiddle[14].diagonal.product_q[19]``         0.56
   ``u_bins.square_i[14][19]``                            0.56
   =====================================================  ========

.. table:: Worst endpoints in shift

   =====================================================  ========
   Endpoint                                               Slack ns
   =====================================================  ========
   ``u_line.g_segment[0].g_bank[0].sram.read_data[21]``   22.08
   ``u_line.g_segment[3].g_bank[1].sram.read_data[30]``   22.46
   ``u_line.g_segment[3].g_bank[1].sram.read_data[25]``   22.53
   ``u_line.g_segment[1].g_bank[0].sram.read_data[27]``   22.57
   ``u_line.g_segment[3].g_bank[1].sram.read_data[21]``   22.57
   =====================================================  ========

The worst path starts at ``u_fft16.transform_outputs[244]`` and arrives at
11.14 ns after eight full adders of the squarer, against 11.61 ns required.
In shift the latest paths carry SRAM read data, which the macro drives from
the falling edge at 25 ns, and they arrive by 26.6 ns. No path needs pipelining at this stage. The full paths are in
``build/fsync/reports/place_paths_func.rpt`` and ``place_paths_shift.rpt``.

The picture is ``runs/images/first-placement.png``. The placer gathered the
correlator, transform and bins in the centre of the channel and the header
decoder at its east end, and left the west end nearly empty.

Checks
------

``make check-floorplan`` passed all 21 items on ``build/fsync/place.def``.
A copy of that DEF with one north SRAM turned to MX, checked against a copy
of the settings with signals up to met5, failed as it should, with exit 1:

.. code-block:: text

   FAIL macro orientation: u_line.g_segment\[2\].g_bank\[0\].sram.macro FS
   FAIL routing layers: signals on met1 to met5
   2 failed

The equivalence checker proved the stitched netlist after global placement
equal to the RTL in 27 s, with ``scan_en`` held low and ``scan_out`` left out.
The sign-off's early run passed lock, sdc, constrained, exceptions and the
tap rule (all 63,783 cells on a row within reach of a tap), which is the best
verdict an early run gives.

A global route of the placed layout on met1 to met4, with a 0.3 capacity
adjustment and not part of the flow, used 17% of the tracks and left 43 gcell
edges over the adjusted capacity, all with free tracks. The tightest area
(95%) is in the channel's centre, so no soft blockages were put at the
channel mouths.

Changes during the run
----------------------

The chains first ran through sectors around the scan pins and ended in each
sector's nearest band. The sectors along the south edge end behind the SRAMs,
about 1.2 mm from the pins, and on a trial synthesis of the same RTL an hour
earlier ``scan_out`` missed its func budget of 2.1 ns after the clock. Each
chain now ends on one of the eight flops nearest the pins.

The first full run left the ``scan_en`` tree open to repair. Timing-driven
placement strung repeaters along its long upper nets, so the deepest scan
enable pin ended 30 cells down. The tree is now built with buf_16 above the
leaves and kept from repairs.

.. table:: Before and after

   ====================================  =============  =============
   Figure                                Before         After
   ====================================  =============  =============
   Worst ``scan_out`` slack, trial       -0.12 ns       +0.68 ns
   Cells from ``scan_en`` to deepest     30             3 buffers
   Latest scan enable arrival at ss      9.13 ns        5.25 ns
   ====================================  =============  =============

The arrivals were taken in a separate session with ``scan_en`` switching at
the port, since both modes hold it constant.

Not checked
-----------

Hold, clock insertion delay and skew wait for the clock tree. Routing, IR drop,
antennas and extraction are not run yet. The west-to-east order of the line
that the floorplan intends was not enforced, and the extra repeaters should be
reviewed once the tree is built.
