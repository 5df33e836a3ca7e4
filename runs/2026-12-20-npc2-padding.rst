npc.2 padding
=============

The first whole sign-off run checked the layout built from 18cd18f with the
configuration of 7decabe on 2026-12-20. It failed DRC on one rule and nothing
else (``runs/2026-12-20-first-signoff.rst``, commit 17067cc):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2964 s
           fail rule/npc.2: 19 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   SIGNOFF FAIL fsync (not signed off): 28 passed; failed: drc

Cause
-----

All 19 markers lay where a ``sky130_fd_sc_hd__and2_0`` abutted another cell
(o21ai_0, o21ai_1, fa_1, a21oi_1, sdfxtp_1 and others). Each marker was an
edge pair 0.16 um apart across the cell boundary, at the left edge of the
and2_0. Every cell's nitride poly cut (npc) runs to both of its side edges,
so abutted cells merge it. In the and2_0, the npc steps back from the left
side by 0.16 um, so "the merged shape gets a notch narrower than the rule
beside any neighbour whose npc spans other rows" (``kit_setup.py``). conb_1 has
the same fault, 0.255 um from each side, and the flow already padded it by
name in each stage script (``set_placement_padding`` in the cts, eco, place
and route scripts of 18cd18f). Nothing padded the and2_0.

For this record the step-backs were read again from the kit's cell GDS (layer
95/20, read only). The vertical npc edges of and2_0 lie at x = 0, 0.16, 0.53,
0.92, 1.43, 1.80 and 2.30 um in a 2.30 um cell. Those of conb_1 lie at 0,
0.255, 1.125 and 1.38 um in a 1.38 um cell. Those of and2_1 lie only at its
two sides.

Fix
---

Commit 4efb014 (2026-12-20 22:09) added ``flow/lib/kit_setup.py``, which
reads two things: the npc.2 spacing from the DRC deck, and the npc of every
cell from the kit's GDS. A cell with a vertical npc edge within that spacing
of either side is written into ``kit_padded_cells``. Before every
legalisation, ``kit_cell_padding`` in ``flow/lib/kit.tcl`` gives each such
cell one site of padding on both sides. The list comes from the kit, not
from a name in the scripts, and it finds conb_1 and and2_0. The release
build's set-up printed:

.. code-block:: text

   kit: npc spacing 0.27 um, 427 cells with npc, padded: sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1

Its sign-off DRC (``release-build/signoff/fsync``, 2026-12-21) passed, and
the marker database (``drc/main.lyrdb``) lists the npc.2 rule with no
marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3406 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

   (report.json of that run, check drc)
   deck: ran 236 KLayout rules; markers in build/signoff/fsync/drc
   drc_violations: 0

The final netlist of release 1.0 holds 4 and2_0 and 122 conb_1, counted in
``release-build/fsync/final.v`` for this record.

Before and after
----------------

.. table:: npc.2 before and after the padding

   ==============================  ==========================  ==========================
   Figure                          First sign-off              Release 1.0
   ==============================  ==========================  ==========================
   Commit (layout, sign-off)       18cd18f, 7decabe            3841899
   Date                            2026-12-20                  2026-12-21
   Cells padded                    conb_1, by name             and2_0 and conb_1, from the
                                                               kit's GDS (4efb014)
   npc.2 markers                   19                          0
   DRC verdict                     FAIL, 3 of 4 items          PASS, 3 of 3 items
   ==============================  ==========================  ==========================

Not checked
-----------

The marker database of the first sign-off run was not kept. Its 19 markers
and their positions come from the run record and from the message of
17067cc. No DRC result kept here belongs to a layout between 4efb014 and
release 1.0. The earlier build of this release, from 3d54c70, failed sign-off
on the npc.2 row of ``signoff/pending``, which it read before 8cc2a16 emptied
the list. Its DRC figures were not kept. The padding's cost in area or
wire length was not measured on its own. Only vertical npc edges near a
cell's sides are searched, so a fault of another shape would not be found.
The SRAMs are black boxes in DRC, and density was not checked.
