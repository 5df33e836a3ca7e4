PLS turn ECO, fourth sign-off run (fsync_fast signed off, fsync open)
=====================================================================

Run of ``make signoff`` at commit 30f6596 in a clean clone, with an empty
build folder (``pls-final`` and ``pls-gds`` of both configurations, then
sign-off of ``signoff/fsync_pls_turn.toml`` and
``signoff/fsync_fast_pls_turn.toml`` side by side, ``-j 7`` each, the own
checks and the hand-off views). It took 73 minutes from the start of
``make signoff``, after the frozen databases of release 1.2.1 had been
rebuilt in the same clone. Then ``signoff run
signoff/fsync_fast_pls_turn.toml --release`` on the same layouts.

What changed since the third run
--------------------------------

* The netlist comparison proves what simulation proposes
  (``scripts/eco_netlist.py``, fd6381f, 30f6596). Each database net that the
  edits reuse, and each kept pin of ``u_hdr``, is proved equal to the new
  netlist's net by the solver Z3, with earlier pairs as cut points, and with
  whole cones where the cuts do not line up. A refuted or undecided match is
  not reused; a kept pin that stays undecided keeps the database's logic and
  is listed. In ``fsync_fast`` the solver refuted one match that 32,768 even
  and 16 biased batches of vectors had passed, a net taken for
  ``u_hdr.lag[10]`` in the logic of ``u_hdr.read_address[9]``, which the new
  netlist computes differently in rare states of ``lag`` and ``count``: this
  is the fault that the third run found. The edits now build that logic from
  the new netlist's cells.
* New cells take at least drive 2, and the closing rounds repair slews and
  loads with 10% to spare on the ECO's own nets alone (30f6596). The margin on
  every net had taken 136 buffers in ``fsync``; on a trial layout the two
  changes brought sign-off's ``cells_added`` of ``fsync`` from 508 to 464.
* The ECO configurations had ``patience = 6`` in this run; 199fa52 set it back
  to 3, since the equivalence check stops at a conflict limit of its solver,
  not at a time (below).

ECO
---

.. table:: Netlist edits and closing (``edits.json``, ``eco_patch.log``, ``eco2.log``)

   ===============================  ==============  ==============
   Figure                           fsync           fsync_fast
   ===============================  ==============  ==============
   new cells from the edits         332             335
   new registers                    7               8
   cells removed                    211             203
   matches proved by the solver     5,138           5,448
   refuted                          0               1
   undecided                        67              64
   kept pins left undecided         39              33
   nets touched by the edits        712             702
   router violations                0               0
   setup at ss, router estimate     +0.130 ns       +0.053 ns
   hold at ff, router estimate      +0.138 ns       +0.138 ns
   ===============================  ==============  ==============

The start check passed: the rebuilt ``final.def`` files have the sums of the
release 1.2.1 record (``7a749e21...``, ``d95ae23f...``). The edits of this
clone are line for line those of the trial build made just before this
commit on the working copy.

Sign-off
--------

``fsync_fast``: **SIGNOFF PASS**, 30 checks passed (rebuilt, levels,
faults and record not applicable). ``fsync``: **SIGNOFF FAIL**, 29 passed and
one failed: ``equiv`` ends in error with 9 of 9,914 registers' next states
undecided against the synthesized patched netlist, ``u_hdr.low_1[9]`` to
``[17]``. Its ``rtl`` check, which compares the same layout with the patched
RTL, passes, and so does the project's own equivalence of the final netlist
with the patched RTL (``equiv_final``, exit 0).

Excerpt of the log of ``make signoff``:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 916 s
           error registers: 9 of 9914 registers' next states are undecided:
           u_hdr.low_1[10], u_hdr.low_1[11], u_hdr.low_1[12], u_hdr.low_1[13],
           u_hdr.low_1[14] and 4 more
   SIGNOFF PASS fsync_fast_pls_turn: 30 passed; not applicable: rebuilt,
           levels, faults, record
   SIGNOFF FAIL fsync_pls_turn (not signed off): 29 passed; failed: equiv;
           not applicable: rebuilt, levels, faults, record

The solver of that check runs with a conflict limit (``-C 50000`` in its
script, ``build/signoff/fsync_pls_turn/equiv/abc.log``).

.. table:: Sign-off figures of the ECO layouts against release 1.2.1

   ==========================  =============  =============  ================  =================
   Figure                      fsync 1.2.1    fsync ECO      fsync_fast 1.2.1  fsync_fast ECO
   ==========================  =============  =============  ================  =================
   verdict                     PASS           FAIL (equiv)   PASS              PASS
   setup, ss, func             +1.147 ns      +0.270 ns      +0.894 ns         +0.208 ns
   setup, ss, shift            +22.034 ns     +22.004 ns     +21.569 ns        +21.568 ns
   hold, ff                    +0.135 ns      +0.135 ns      +0.135 ns         +0.135 ns
   power, tt (estimate)        84.52 mW       84.55 mW       108.73 mW         108.77 mW
   IR drop (estimate)          0.1405 %       0.1405 %       0.0688 %          0.0688 %
   synthesized cells           37,759         37,758         45,318            45,482
   logic cells in the layout   --             37,571         --                45,296
   cells_added (goal 500)      --             464            --                456
   cells_removed (goal 400)    --             211            --                203
   cells_moved (goal 50)       --             2              --                3
   nets_rerouted (goal 1500)   --             1,205          --                1,151
   cells resized               --             20             --                11
   mutants all / control       100 / 95 %     100 / 95 %     100 / 95 %        100 / 95 %
   line coverage               --             99.54 %        --                99.54 %
   ==========================  =============  =============  ================  =================

The release 1.2.1 column is that of its record (*Release 1.2.1*) and of the
README's table of that release; the synthesized cells of the ECO columns are
those of the patched copy. The power and IR figures rest on the SRAM's
typical-only view and are estimates.

Own checks and views
--------------------

Every own check passed on both ECO layouts (``build/own-checks/CONFIG_pls_turn/summary.txt``):

.. table:: Own checks

   ========================  ===========  ===========  ========
   Check                     fsync        fsync_fast   Limit
   ========================  ===========  ===========  ========
   clock insertion clk_sym   3.309 ns     3.323 ns     3.8 ns
   clock skew clk_sym        0.368 ns     0.382 ns     0.7 ns
   estimate, total cap       -0.8 %       -1.2 %       8 %
   estimate, path delay      +2.7 %       +2.1 %       5 %
   scan shift, four-state    pass         pass
   scan shift drop vssd1     0.156 %      0.155 %      3 %
   equiv_final (eqcheck)     exit 0       exit 0       0
   gate-level, seeds 4, 5    24 of 24     24 of 24
   ========================  ===========  ===========  ========

The views of both ECO layouts were built, and their abstract and timing-model
checks passed. The LEF abstracts differ from release 1.2.1's in one pin
each, ``in_i[7]``, whose antenna figures changed (gate area 0.2475 to
0.7425 um2 on met3 in ``fsync``); outline, pins, layers and obstructions are
the same. ``make CONFIG=CONFIG views-lef`` rebuilt release 1.2.1's abstracts
in the same clone with their recorded sums (``03eb2261...``,
``4f2bb550...``) for the comparison.

.. image:: images/pls-turn-eco-fsync_fast.png
   :width: 600
   :alt: Routed fsync_fast after the PLS turn ECO of this run

The picture is the routed ``fsync_fast`` after the ECO, drawn by
``scripts/layout_image.tcl`` from its ``final.def``.

Release run
-----------

``signoff run signoff/fsync_fast_pls_turn.toml --release`` on the same
layouts, with its own output folder: **SIGNOFF PASS**, 31 checks passed
(rebuilt, levels and faults not applicable), the record check 30 of 30
against the rows that the first run wrote, in 31 minutes.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS fsync_fast_pls_turn: 31 passed; not applicable: rebuilt,
           levels, faults

What stays open
---------------

* ``fsync``'s ``equiv``. The ECO keeps the database's multiplier behind
  ``u_hdr.low_1``, since its function is unchanged; the patched synthesis
  builds that multiplier in another shape, so sign-off's comparison of the
  layout with that netlist meets a multiplier against a differently built
  one, which its solver leaves undecided at its conflict limit (patience 6
  changed nothing). The netlist comparison's own solver left these pins
  undecided too. Rebuilding ``low_1``'s pins from the new netlist, tried on
  the same commit's databases (``--rebuild``), took 644 new cells instead of
  332, which breaks the ``cells_added`` goal of 500; it was not routed. The
  cone of ``u_hdr.low_1[13]``'s D has 314 cells with 17 full adders in the
  frozen synthesized netlist and 319 with 15 in the patched one, so the
  synthesis of the patched copy does not rebuild that multiplier as the
  frozen run did, although it is given the frozen run's choices. The
  way on is to have the patched synthesis build ``u_hdr``'s multipliers as
  the frozen one did, so that the reference matches the kept logic.
* Release 1.3 is not handed over: it needs both configurations signed off.
  Release 1.2.1 stays the released block.

Not run
-------

``fsync``'s release run (its sign-off fails). ``make signoff-frozen`` was not
run; the start check holds the frozen databases to release 1.2.1's sums.
