ECO patches
===========

Functional changes to the routed block that come after the RTL freeze are kept
here, one folder per change. The frozen design's RTL, testbench, cases,
constraints and scripts stay as they are, so that ``make`` still rebuilds the
released databases from them. A change is a set of patches that ``make``
applies to a copy of the frozen files under ``build/``, a make include with its
own rules, and a sign-off configuration of its own in ``signoff/``.

.. table:: Changes

   =============  ======================================================  ==========
   Folder         Change                                                  Release
   =============  ======================================================  ==========
   ``pls_turn/``  PLS symbols of codes 128 to 255 read turned by +90      1.3
                  degrees, with ``pls_unturned`` as the way back
   =============  ======================================================  ==========

PLS turn
--------

.. table:: Files of ``pls_turn/``

   ================  ===========================================================
   File              Contents
   ================  ===========================================================
   ``rtl.patch``     the RTL of release 1.3 against the frozen RTL
   ``cases.patch``   the testbench cases of release 1.3 against the frozen
                     ones, written by ``model/make_cases.py`` (its first line
                     says so, and ``model/README.rst`` gives the command)
   ``start.sha256``  sums of the frozen DEF files that the ECO starts from,
                     those of release 1.2.1
   ``pls_turn.mk``   the make rules below
   ================  ===========================================================

The testbench itself needs no change: the new frames go into the existing
runs, since the bench may hold at most twelve runs.

``make pls-src`` writes the patched copy to ``build/pls_turn/src`` with design
descriptions that point at it (``scripts/eco_design.py``). For each
configuration (``CONFIG``), the ECO then runs in these steps, each from the
one before:

1. Synthesis of the patched copy, with the frozen design's script and
   settings (``build/pls_turn/syn`` or ``syn_fast``).
2. The start check: the frozen ``final.def`` must have the sum of
   ``start.sha256``.
3. The netlist edits (``scripts/eco_netlist.py``). The synthesized netlist of
   the change and the routed database are both simulated on the same random
   values of every register, macro output and input, 32,768 vectors. A
   register, clock gate or macro pin whose input computes the same in both
   keeps the database's logic. For the others, the new netlist's logic is
   copied in back from the pin, until it reaches a net whose function the
   database already has. Synthesis draws the cells of a changed unit anew,
   and even of unchanged units, so the comparison goes by function and not
   by name or structure. Simulation only proposes matches: each database net
   that the edits reuse for a net of the new netlist, and each kept pin of a
   unit with a change, is then proved equal by the solver Z3, cone against
   cone, with pairs proved before as shared cut points and, where those
   fail, the whole cones back to registers, macros and inputs. Each proof
   has a resource limit (``--prove-rlimit``, about 6 s), not a time, so the
   edits repeat exactly. A reused net that is refuted or undecided is built
   from the new netlist's cells instead; a kept pin that is refuted is
   rebuilt; a kept pin that stays undecided keeps the database's logic, is
   listed in ``edits.json`` (``kept_pins_undecided``), and is left to the
   final netlist's equivalence checks. The solver must refute a wrong
   equality and prove a right one before each run, or the step stops.
   Database cells that lose every reader are removed.
   A register that moves to another clock gate is marked for a new leaf.
   New cells take at least drive 2 where the library has it, since they sit
   at the mean of their connections with longer wires than synthesis
   assumed. ``--rebuild PATTERN`` rebuilds the undecided kept pins of the
   registers that match, for trials; the make rules do not use it.
4. The edit stage (``flow/lib/eco_function.tcl``): the edits on the routed
   database, the new cells legalised with every start cell locked, each new
   or moved register joined to the nearest leaf of its clock, each new
   register put into the scan chain of its nearest register, in a chain
   shorter than the longest, and the touched nets routed again.
5. Two closing rounds (``flow/lib/eco_close.tcl``) of the frozen flow's ECO
   stage: repairs on extracted wires, antennas, and fill. The second starts
   from the extraction of the first. Slews and loads are repaired to their
   limits on every net and with 10% to spare on the nets that the ECO made or
   changed, which the edit stage and each round list for the next.
6. ``final.def``, ``final.gds`` and the hand-off views in
   ``build/pls_turn/CONFIG``, and sign-off with
   ``signoff/CONFIG_pls_turn.toml``.

Simulation alone let a wrong net through twice: on 32,768 even vectors the
second sign-off run found ``u_hdr.read_address[8]`` of ``fsync`` and ``[9]`` of
``fsync_fast`` wrong, and with 16 further batches of biased vectors the third
run still took a net for ``read_address[9]`` of ``fsync_fast`` that differs
from the new logic only in rare states of ``lag`` and ``count``. The solver
refutes that match. The equivalence of the final netlist with the patched RTL
stays a sign-off check and one of our own, and decides the undecided kept
pins. In the fourth run (run record *PLS turn ECO, fourth sign-off run*) it
decided all of them in ``fsync_fast``; in ``fsync`` sign-off's comparison with
the synthesized patched netlist left 9 registers of ``u_hdr.low_1`` undecided,
while its comparison with the RTL and ours passed.
