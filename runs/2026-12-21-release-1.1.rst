Release 1.1
===========

Release 1.1 is commit 4b5ceca. It holds both configurations: ``fsync``, as
released in 1.0, and ``fsync_fast``, the grade of one transform per cycle.
We built it with one ``make signoff`` in a clean clone of that commit with an
empty build folder. The two configurations ran side by side, each through
synthesis, every layout stage, the ECO, the GDS, the whole sign-off with
``--record``, the own checks on sign-off's extraction, the worst paths, the
power split and the hand-off views. The run took 72 minutes on 15 cores, and
every step passed (exit 0). The release runs followed on the same layouts,
side by side, with the locked limits in place.

.. code-block:: sh

   make signoff                                                          # 72 minutes, exit 0
   signoff run signoff/fsync.toml --release -j 7 --out build/signoff/release-fsync
   signoff run signoff/fsync_fast.toml --release -j 7 --out build/signoff/release-fsync_fast

The sign-off runs inside ``make signoff`` gave SIGNOFF PASS for both:

.. code-block:: text

   fsync       slack 48 of 48 (430 s), clocks 16 of 16 (623 s), lvs 10 of 10 (1872 s), drc 3 of 3 (3089 s)
   fsync_fast  slack 48 of 48 (515 s), clocks 16 of 16 (997 s), lvs 10 of 10 (2164 s), drc 3 of 3 (3294 s)
   SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fsync_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures they wrote to ``runs/signoff.csv`` equal the committed ones, so
the file is unchanged. The release runs gave:

.. code-block:: text

   fsync       lock 3 of 3, slack 48 of 48 (485 s), lvs 10 of 10 (2170 s), drc 3 of 3 (3526 s), record 30 of 30
   fsync_fast  lock 3 of 3, slack 48 of 48 (544 s), lvs 10 of 10 (2272 s), drc 3 of 3 (3815 s), record 30 of 30
   SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsync_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

They took 59 and 64 minutes.

Layouts
-------

Both layouts are the ones signed off before this release. The final DEF of
``fsync`` is byte-identical to that of release 1.0, as is its synthesized
netlist, so the released grade was rebuilt exactly by the new ``make
signoff``. The final DEF of ``fsync_fast`` is byte-identical to that of its
first sign-off run (``runs/2026-12-21-fsync_fast-first-signoff.rst``), whose
picture stands for this release. The GDS files differ from the earlier ones
only in their time stamps, which we did not check further.

.. table:: Figures of release 1.1 (sign-off, own checks and synthesis)

   ====================================  ==================  ==================
   Figure                                ``fsync``           ``fsync_fast``
   ====================================  ==================  ==================
   Cells, synthesized                    37,584              45,203
   Die                                   3,446.78 x          3,496.46 x
                                         1,724.48 um         1,748.96 um
   Setup slack at ss, func and shift     +0.839, +21.944 ns  +0.870, +20.166 ns
   Hold slack at ff, both modes          +0.141 ns           +0.138 ns
   Clock-pin slew at tt                  105 ps              114 ps
   clk_sym insertion and skew            3.612, 0.392 ns     3.537, 0.364 ns
   clk_rpt insertion and skew            0.600, 0.007 ns     0.609, 0.005 ns
   Net capacitance, total                -0.9%               -1.4%
   Nets within 15%                       93.2%               94.1%
   200 worst paths, worst                +2.0%               +1.6%
   Margin falls: place, cts, global      +0.162, -0.004,     +0.170, 0.000,
   route, detailed route (ns)            -0.211, -0.142      -0.192, -0.080
   Scan shift, nine chains               0 errors            0 errors
   Four-state run, twelve runs           0 unknown           0 unknown
   Scan ports                            0 stray             0 stray
   Static IR drop, worse rail            0.036%              0.036%
   Power on the workload                 109.03 mW           130.82 mW
   Mutants, all and control              100%, 95.0%         100%, 95.0%
   ====================================  ==================  ==================

Setup slack, the SRAM read path and power are estimates, because the SRAM's
views are typical only.

Power by group
--------------

``make power-split`` grouped sign-off's power of each instance by cell, in mW
(estimates):

.. table:: Power on the sign-off workload by group

   =========================  ==========  ==============
   Group                      ``fsync``   ``fsync_fast``
   =========================  ==========  ==============
   clock network              19.379      22.701
   registers                  17.134      26.225
   combinational logic        14.688      24.052
   SRAMs, Liberty             17.686      17.697
   SRAMs, assumed 8 x 5 mW    40.000      40.000
   leakage                    0.142       0.142
   total                      109.030     130.817
   =========================  ==========  ==============

The one-cycle grade takes 21.8 mW more, in registers (+9.1), logic (+9.4)
and clock network (+3.3), where the transform and the bins have grown. The
SRAMs' Liberty power is almost the same in both grades (17.69 and
17.70 mW), although ``fsync_fast`` reads and writes them twice as often,
which suggests that their view charges mostly the clock. We did not look
further.

Known risks at ss
-----------------

.. table:: Worst func setup slack of the known risks and port groups, in ns (``make report-paths``)

   ====================================  =========  ==============
   Group                                 ``fsync``  ``fsync_fast``
   ====================================  =========  ==============
   constant multipliers                  +0.839     +0.869
   accumulator loop                      +1.333     +1.661
   SRAM read data (estimate)             +3.232     +3.580
   window selection into the transform   +3.409     +4.983
   ``in_*`` inputs                       +1.752     +1.891
   ``in_ready``                          +1.440     +0.994
   ``out_ready``                         +2.038     +2.034
   ``out_*`` and ``seed_*``              +3.962     +3.870
   ``rpt_ready``                         +9.451     +9.435
   ``rpt_*`` outputs                     +8.764     +8.838
   ====================================  =========  ==============

The constant multipliers are the worst paths of both grades. At one
transform per cycle the window selection feeds the transform in every cycle,
and it still has 4.98 ns to spare.

Views
-----

``make views`` built the views of both configurations. Both abstracts read
back with 0 faults, and both timing models agree with their blocks within
the 20 ps of the check. SPEF at ss and ff: 406.5 and 334.2 pF (``fsync``,
61,289 nets), 469.7 and 385.3 pF (``fsync_fast``, 71,512 nets).

Not checked
-----------

The project's own equivalence job was not run on either final netlist in
this release (it gives no answer on ``fsync``'s, as in release 1.0).
Sign-off's equivalence and RTL checks pass on both. Metal density and fill
are not judged at block level.
