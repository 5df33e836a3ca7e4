Skarn-FSYNC integration notes
=============================

``fsync`` is a hard block of 3,498 by 1,749 um for the demodulator's top
level. It sits between timing recovery (west) and the carrier loop (east),
with the control processor's report port on the north edge and the clock
and test pins on the south edge. This page lists what the top level must
provide and what it gets.

Clocks and resets
-----------------

.. table:: Clocks at the block's pins

   ===========  ========  ======================================================
   Pin          Period    Notes
   ===========  ========  ======================================================
   ``clk_sym``  12.5 ns   from the chip's clock generator, at the southwest corner
   ``clk_rpt``  20 ns     the control processor's clock, asynchronous to clk_sym
   ===========  ========  ======================================================

Both clocks run at 50 ns in scan shift. The block builds its own trees, so
the top level delivers each clock to its pin with a sharp edge (the port's
driver in the constraints is ``sky130_fd_sc_hd__buf_4``).

``rst_sym_n`` and ``rst_rpt_n`` are active low and may be asserted at any
time. Each is released inside the block on the second edge of its own clock.
A reset of one domain alone is safe, and the interface description gives
its outcome at the ports.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

.. table:: Budgets

   ======================  ================  ====================
   Ports                   Clock             Input and output
   ======================  ================  ====================
   ``in_*``                clk_sym           5.0 ns
   ``out_*``, ``seed_*``   clk_sym           5.6 ns
   ``rpt_*``               clk_rpt           9.0 ns
   ``scan_*``              clk_sym, clk_rpt  10.0 ns (both modes)
   ======================  ================  ====================

Every port has a buffer inside the block and is timed with a 20 fF load.
The SDC of both modes is ``constraints/fsync.sdc``.

Test
----

Full scan has nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on
``clk_sym`` and ``scan_in[8]`` to ``scan_out[8]`` on ``clk_rpt``. In shift,
``scan_en`` and ``test_mode`` are high. ``test_mode`` also bypasses the
reset synchronizers, so the reset pins act directly in test. In func both
are low.

Power
-----

The supply pins are the met5 straps of ``vccd1`` and ``vssd1`` running
east-west over the whole block, SRAMs included. The top level joins them
from its own met5 or higher grid. The static IR drop limit of 3% per rail
is the block's own share, with 5 mW per SRAM assumed.

Views
-----

``make final gds`` builds the routed database, its DEF and netlist
(``build/fsync/final.def``, ``final.v``) and the GDS (``final.gds``), and the
constraints of both modes are ``constraints/fsync.sdc``. The sign-off run
writes the extracted SPEF of each corner under ``build/signoff/fsync/``. The
LEF abstract and the Liberty timing views of the block are not built yet.
None of these files are kept in the repository.
