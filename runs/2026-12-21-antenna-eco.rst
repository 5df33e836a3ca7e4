Antenna ECO
===========

The first build of release 1.0 was made in a clean clone of 3d54c70,
committed 2026-12-20 23:48. It was stopped before sign-off because its ECO
left seven gate pins over the antenna limit. Commit 8ecf547 (2026-12-21
00:06) gave such pins a buffer. On the final build of 3841899 the ECO
repaired 135 pins, then 7, and then found none. Nothing was kept of the
first build's logs or database. The release build's folder
of that time holds the final build of 3841899 only.
The first build's figures come from the message of 8ecf547 and from
``runs/2026-12-21-release-1.0.rst``.

Cause
-----

From 4efb014 until 9bbfbdc, the ECO used the router's own antenna check,
with a 10% margin because sign-off had read ratios up to 6% higher. On a
validation run before 9bbfbdc, sign-off's check found 22 nets. The ECO's
check had found none of them, and the same check with the kit's LEFs found
1 (message of 9bbfbdc and ``flow/fsync/config.mk``). The router read the met4 ratios of
long nets into small gates 3 to 8 times lower than sign-off did
(``flow/lib/eco.tcl``). Commit 9bbfbdc therefore made the ECO check the
routed DEF as sign-off does: a plain OpenROAD session with the flow
platform's LEFs. Any gate pin within 10% of a limit gets a diode, and an
SRAM pin gets a buffer.

In the first release build (3d54c70), seven gates still broke the rule after
the first round's diodes. The message of 8ecf547 says they were over "by up
to 1,150 in the met4 side-area ratio, where one diode raises the allowed
ratio by about 170". The later rounds could not take a pin again once a
round had repaired it (``$pin_name ni $done`` in the eco.tcl of 3d54c70),
so these seven stayed. The ECO prints its final count but does not fail on
it (eco.tcl of 3d54c70). Stopping the build was therefore a decision, not a
failure of the flow.

Fix
---

Commit 8ecf547 lets a later round take a repaired pin again, and judges it
against the full limit. It gives such a pin a buffer beside the gate, as
SRAM pins already had, so that the buffer takes the long wire. ``make signoff`` then went on from
the routed database of the 3d54c70 build, with the changed ECO. That sign-off failed on one item only,
the npc.2 row of ``signoff/pending``, which it read before 8cc2a16 emptied
the list. A release run on the same layout passed (SIGNOFF PASS, 29 passed).
Both results come from the release record. Their logs and figures, ECO
counts included, were not kept.

The final build of 3841899 (its log,
``logs/eco.log`` and ``reports/eco_antennas_*.log``):

.. code-block:: text

   (eco_antennas_start.log)  [INFO ANT-0001] Found 10 pin violations.
   eco: 135 gate pins within 10% of an antenna limit
   eco: 813 nets touched
   eco: 0 router violations after eco
   (eco_antennas_1.log)      [INFO ANT-0001] Found 7 pin violations.
   eco: round 1, 7 gate pins within 10% of an antenna limit
   eco: 16 nets touched
   eco: 0 router violations after eco_1
   eco: round 2, 0 gate pins within 10% of an antenna limit
   eco: 0 gate pins over an antenna limit
   eco: func worst slack 0.697 ns, tns 0.000 ns
   eco: func hold at ff, worst slack 0.146 ns, tns 0.000 ns

The seven pins of round 1 are the D pins of four SRAM read-data registers of
segment 3, ``u_report.crossing[24]`` SCD, ``symbol[7]`` D, and the A pin of
the output buffer ``output16344``. In that report the largest excess is
1,156, on met3 (``symbol[7]`` D, a side-area ratio of 4,999.50 against
3,843.08). The largest on met4 is 353 (``read_data[2]`` D, 3,661.18 against
3,308.48). The allowed ratios of the seven differ by about 174 to 178 or by
twice that (3,130.28, 3,308.48, 3,482.36, 3,486.68 and 3,843.08). That fits
the message's "about 170" per diode.

The final DEF holds 120 ``eco_diode_0_*`` cells, all from the first pass,
and 22 ``eco_pin_buffer`` cells (counted for this record). The counts fit
135 pins = 120 diodes + 15 buffers in the first pass, plus 7 buffers in
round 1. The log does not give that split. Sign-off's antenna check on this
layout passed with "0 nets break an antenna rule".

Before and after
----------------

.. table:: The ECO on the two builds of release 1.0

   ======================================  =========================  =========================
   Figure                                  First build (3d54c70)      Final build (3841899)
   ======================================  =========================  =========================
   Date                                    not recorded               2026-12-21
   Pins over a limit at the ECO's start    not kept                   10
   Pins repaired in the first pass         not kept                   135
   Pins still over after the first pass    7                          7
   Repair of those pins                    none (not taken again)     a buffer each (8ecf547)
   Pins over a limit after the ECO         7                          0
   ECO setup, hold at the end              not kept                   +0.697 ns, +0.146 ns
   Sign-off antenna check                  not run (stopped)          PASS, 0 nets
   ======================================  =========================  =========================

Not checked
-----------

No log of the first build was kept. It is therefore not shown that its seven
pins were the same seven as in round 1 of the final build, although the two
counts match. The kept report also does not match the "met4" of 8ecf547's
message: in the final build the 1,150-sized excess is on met3, and the
largest on met4 is 353. The 22 nets of the validation run have no kept
report, and the run's layout commit is not recorded. The ECO stops after
three rounds (``ECO_ANTENNA_ROUNDS``), and even then it does not fail on
pins left over a limit. Only sign-off's antenna check would catch them. The
timing effect of the 22 pin buffers was not measured apart from the ECO's
slack as a whole.
