Runs
====

This folder keeps the run table (``runs.csv``), the figures that sign-off
wrote with ``--record`` (``signoff.csv``), a short record of each run that
decided something, failed ones too, and the layout pictures of those runs
(``images/``). Each figure in the README and the documents names the record
it comes from.

Releases
--------

Every release was built by one ``make signoff`` in a clean clone of its
commit with an empty build folder, followed by ``signoff run
signoff/CONFIG.toml --release`` on the same layouts.

.. table:: Releases

   =======  =======  ============  ============================================================
   Release  Commit   make signoff  Record (file)
   =======  =======  ============  ============================================================
   1.0      3841899  78 min        Release 1.0 (``2026-12-21-release-1.0.rst``)
   1.1      4b5ceca  72 min        Release 1.1 (``2026-12-21-release-1.1.rst``)
   1.2      5b01f0a  81 min        Release 1.2 (``2026-12-21-release-1.2.rst``)
   1.2.1    40de38b  107 min       Release 1.2.1 (``2026-12-22-release-1.2.1.rst``)
   1.3      e99bc5e  not reached   ECO third run (``2026-12-22-release-1.3-eco.rst``)
   1.3      30f6596  not reached   ECO fourth run (``2026-12-22-release-1.3-eco-4.rst``):
                     (73 min)      ``fsync_fast`` signed off, ``fsync`` open
   =======  =======  ============  ============================================================

Release 1.0 holds ``fsync`` alone, two cycles per transform. It passed the
whole sign-off with nothing pending after the npc.2 padding of ``conb_1``
and the antenna ECO (records *npc.2 padding* and *Antenna ECO*).

Release 1.1 adds ``fsync_fast``, one transform per cycle, built with the
settings and scripts of ``fsync`` (record *fsync_fast: first route and
sign-off*). The synthesized netlist of
``fsync`` is the same as in release 1.0.

Release 1.2 gates the clocks of the SRAMs and of the register groups that
load seldom, for the power goals of 90 mW and 112 mW. Power on the sign-off
workload fell from 109.0 to 84.5 mW in ``fsync`` and from 130.8 to 108.7 mW
in ``fsync_fast`` (estimates, record *Power recovery: gated SRAM clocks
and register groups*). The
testbench reads no output before its domain's power-on reset has acted, so
it passes on netlists from any random start. Every simulation uses an SRAM
model of our own that keeps the read data to the macro's read window. The
``clk_sym`` trunk keeps to one met3 track along its east run, once one
rail's via stacks are left out there, and every segment of the clock budget
is within its share.

Release 1.2.1 has the layouts of release 1.2. It adds the hand-off
(integration notes for both configurations and the sums of the hand-off
files) and three own checks that release 1.2 had not run: the equivalence of
the final netlists with the RTL, with the tree builder's clock-gate copies
merged back into their gates for the proof, the gate-level bench from random
starts 4 and 5, and the power and static IR drop of scan shift.

Judged on the wires alone, as the estimate check does from commit af8f1c6,
the share of long nets whose estimated capacitance is within 15% of the
extraction misses nine in ten on release 1.2.1's layouts (83.6% and 84.1%)
and on the PLS turn ECO's (record *Estimate against extraction on the wires
alone*).

RTL freeze was declared again at commit 55570a5, which ends the work on the
transform rate and on detection over the whole offset range. From then on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit message. The RTL changes since then are where the top takes
its ``TRANSFORM_CYCLES`` default from (the package ``fsync_grade`` of the
configuration's grade file), the clock gates for power, each with its reason
from the power table of release 1.1, and the split of one address array that
sign-off's reading of the RTL could not map.

CI times
--------

CI runs ``.ci/run`` in a clean clone with an empty HOME. The times below are
wall-clock times on the same 15 cores.

.. table:: CI runs

   =======  ===========  ===================================================
   Commit   Time         Beside
   =======  ===========  ===================================================
   e28fb15  7 min 28 s   other sign-off runs
   a3a94bc  7 min 58 s   other sign-off runs
   48e3fa5  9 min 15 s   other sign-off runs
   7f0d6ea  8 min 15 s   other sign-off runs
   5b01f0a  8 min 59 s   the last hour of that commit's ``make signoff``
   fe29f1c  8 min 5 s    nothing
   24c5b1f  14 min 7 s   six gate-level runs on other cores
   9a46f69  11 min 52 s  nothing
   7229828  5 min 59 s   nothing
   =======  ===========  ===================================================
