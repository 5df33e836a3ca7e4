First full sign-off
===================

The routed block of the first route run (layout built from commit 18cd18f,
with the trunk nets renamed so that netlist readers accept them) went through
one whole sign-off run, with the configuration of commit 7decabe
(``patience = 3``) and ``--record``:

.. code-block:: sh

   signoff run signoff/fsync.toml -j 12 --record

It took 50 minutes on 12 cores. The checks run side by side, and the DRC
deck finished last, 49 minutes in, after LVS at 28 minutes. The verdict is SIGNOFF FAIL: 28 checks
passed and one failed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    5 of 5 items passed, 196 s
   PASS  slack        48 of 48 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1188 s
   PASS  lvs          10 of 10 items passed, 1661 s
   FAIL  drc          3 of 4 items passed, 2964 s
           fail rule/npc.2: 19 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   SIGNOFF FAIL fsync (not signed off): 28 passed; failed: drc

Results
-------

.. table:: Sign-off figures (SRAM timing from its typical-only view, so the
   paths through it and the SRAM power are estimates)

   ==================================  ======================  ==================
   Figure                              Value                   Limit
   ==================================  ======================  ==================
   Setup slack, func, ss               +0.126 ns               0
   Setup slack, shift, ss              +20.741 ns              0
   Hold slack, ff (both modes)         +0.105 ns               0
   Mean clock arrival at ss            3.516 ns
   Clock skew (sign-off's figure)      0.350 ns
   Port skew                           0.155 ns
   Clock-pin slew at typical           127 ps                  150 ps
   Power on the workload               130.1 mW
   Static IR drop                      0.036% (0.64 mV)        3%
   Cells placed, cell area             68,287, 752,198 um2
   Utilization (cells, taps, macros)   50.95%
   Wire length, vias                   2,678,634 um, 501,15
   Router violations                   0
   DRC markers                         19 (npc.2)              0
   Coverage, lines and branches        99.5%, 98.8%            90%
   Mutants caught                      96.7%, 95.0% control    85%, 70%
   ==================================  ======================  ==================

The IR drop is small because sign-off feeds each rail over all of its met5
straps, which are the block's supply pins. A feed from the top level's own
grid at fewer points will read higher.

The project's own scripts ran on the same database (``make own-checks``):

.. code-block:: text

   clock_insertion_clk_sym         3.941ns    3.8ns  FAIL (pending)
   clock_skew_clk_sym              0.382ns    0.7ns  PASS
   estimate_total_cap                -0.4%       8%  PASS
   estimate_net_cap                  89.2%      90%  FAIL (pending)
   estimate_path_delay               +3.0%       5%  PASS
   margin_place                  +14.625ns   0.30ns  FAIL (pending)
   margin_cts                     +0.878ns   0.20ns  FAIL (pending)
   margin_global_route            -0.036ns   0.10ns  PASS
   margin_detailed_route          -0.013ns   0.00ns  PASS
   scan_shift                            0        0  PASS
   four_state                            0        0  PASS

DRC
---

Every one of the 19 npc.2 markers lies where a ``sky130_fd_sc_hd__and2_0``
abuts another cell (o21ai_0, o21ai_1, fa_1, a21oi_1, sdfxtp_1 and others).
The marker is an edge pair 0.16 um apart across the cell boundary, at the
left edge of the and2_0. This is the same kind of fault as the one known for
conb_1, which the flow already pads. The fix is to bar and2_0 in the
technology set-up (or give it padding), which needs a new synthesis, layout
and sign-off run. It was found too late for this run, so the item stands in
``signoff/pending``.

Compared with the quick groups of the route run, the whole run also passed
gatesim, equivalence, rtl, structure, crossings, power, IR drop and LVS. An
earlier whole run on a snapshot of the route run's layout had stopped on a
trunk cell that shared its name with its net (a netlist reader refused it),
on 12,387 slow ``scan_en`` pins and on 9 antenna nets. All three were fixed
in the route run before this one.

Not checked
-----------

Metal density was not checked, and no metal fill was added. The SRAMs are
black boxes in DRC and LVS. The ECO rounds also read the parasitics of an
earlier quick sign-off run from the build folder, which a clean checkout
does not have. A clean rebuild then times its ECO with the router's own
extraction.
