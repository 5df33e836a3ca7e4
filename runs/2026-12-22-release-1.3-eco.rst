PLS turn ECO, third sign-off run (release 1.3 not reached)
==========================================================

Run of ``make signoff`` at commit e99bc5e in a clean clone, with an empty
build folder on a new machine (``pls-final`` and ``pls-gds`` of both
configurations first, then sign-off of ``signoff/fsync_pls_turn.toml`` and
``signoff/fsync_fast_pls_turn.toml`` side by side, ``-j 7`` each).

Start
-----

``make`` rebuilt release 1.2.1's routed databases from the locked files on
this machine, and both ``final.def`` files have the sums of the release
1.2.1 record (``7a749e21...`` for ``fsync``, ``d95ae23f...`` for
``fsync_fast``), so the start check of the ECO passed.

ECO
---

.. table:: Netlist edits and closing (``edits.json``, ``eco2.log``)

   ==========================  ==========  ============
   Figure                      fsync       fsync_fast
   ==========================  ==========  ============
   new cells from the edits    332         333
   removed cells               211         n/a (not read)
   matches refuted by the
   biased batches              2 nets      not read
   nets touched by the edits   712         700
   router violations           0           0
   setup at ss, router est.    +0.054 ns   +0.286 ns
   hold at ff, router est.     +0.138 ns   +0.138 ns
   ==========================  ==========  ============

The equivalence prover proved the ``fsync`` edit stage's netlist
(``route.v``) equal to the patched RTL (exit 0) before sign-off started.

Sign-off
--------

Both configurations: **SIGNOFF FAIL**. ``signoff run ... --record`` wrote
no rows; ``runs/signoff.csv`` is unchanged.

.. table:: Sign-off figures of the ECO layouts against release 1.2.1

   ====================  ===============  ===============  ================  =================
   Figure                fsync 1.2.1      fsync ECO        fsync_fast 1.2.1  fsync_fast ECO
   ====================  ===============  ===============  ================  =================
   setup, ss, func       +1.147 ns        +0.183 ns        +0.894 ns         +0.475 ns
   power, tt (estimate)  84.52 mW         84.56 mW         108.73 mW         108.80 mW
   IR drop (estimate)    0.1405 %         0.1405 %         0.0688 %          0.0688 %
   cells (size check)    n/a              37,571           n/a               45,296
   cells_added           0                508 (goal 500)   0                 475
   mutants all/control   100 / 95 %       100 / 95 %       100 / 95 %        100 / 95 %
   ====================  ===============  ===============  ================  =================

Hold, ``cells_removed``, ``cells_moved`` and ``nets_rerouted`` of this run
were not read before the session had to stop. Line coverage is 99.544 %
and 99.537 %.

.. image:: images/pls-turn-eco-fsync.png
   :width: 600
   :alt: Routed fsync after the PLS turn ECO of this run

The picture is the routed ``fsync`` after the ECO of this run, drawn by
``scripts/layout_image.tcl`` from its ``final.def``.

What failed
~~~~~~~~~~~

* ``fsync``: ``equiv`` ends in error, 9 of 9,914 registers' next states
  undecided against the synthesized patched netlist (``rtl`` passes against
  the RTL itself); goal ``cells_added`` is 508 against its limit of 500.
  Every other check passes: bench, coverage, mutants, gate-level runs,
  frozen ports, pins, pin order and outline, routing, antennas, DRC, LVS,
  slack, clocks, electrical, power and IR.
* ``fsync_fast``: ``equiv`` and ``rtl`` fail on one register,
  ``u_hdr.read_address[9]``, whose next state differs from the RTL; the
  gate-level run of the phase test fails from every start state (seed of
  beat 1014, sof record 7: PLS 217 where 170 is expected). The edits connect
  its D pin to ``eco_net_164``. So the netlist comparison still takes a net
  for the read address that matches on 32,768 random and 16 biased batches
  of vectors and is wrong; the biased batches of e99bc5e refuted the two
  such nets of the second run (``read_address[8]`` of ``fsync`` and ``[9]``
  of ``fsync_fast``) but a third one stands in ``fsync_fast``. The goals
  pass.

Not run
~~~~~~~

The own checks on the ECO layouts and the hand-off views were running when
the session had to stop, and their results were not read. No ``--release``
run was made, and release 1.3 is not handed over. Release 1.2.1 stays the
released block.

Next
~~~~

1. ``fsync_fast``: find why ``eco_net_164`` passes the comparison (read the
   function of ``read_address[9]``'s D in the patched netlist against the
   net's, and the vectors on which they differ), and make the comparison
   prove each reused net for the pins that the change touches (a SAT or
   equivalence proof of the cone) in place of simulation alone.
2. ``fsync``: the 9 undecided registers, and 508 added cells against the
   goal of 500 set before the first run. The goal stays as it was set; the
   edits must shrink or the miss stays listed.
3. Then the full ``make signoff``, the own checks, the views and the
   ``--release`` runs.

During this run a picture target was called with the frozen layout folder
overridden to the ECO's, which made ``make`` run the frozen flow's stages
into ``build/pls_turn/fsync`` and rewrite its dump and edits files. The
routed ECO files that sign-off read (``final.*``, 14:38) were not touched,
the copied stage reports were restored from ``build/fsync/reports``, and the
edits were made again by ``make CONFIG=fsync pls-edits`` (332 new cells, as
before).
