Refit of the per-layer wire estimate
====================================

The flow estimates wires from per-layer R and C values, each scaled by a
factor (``LAYER_FIT``, now in ``flow/lib/kit_setup.py``). The own checks
(``scripts/check_estimate.py``) judge three figures against an extraction:
the total capacitance of the nets longer than 100 um (within 8%), the share
of those nets within 15% (at least 90%), and the 200 worst setup paths
(each within 5%). At the first sign-off the share was 89.2% and failed. At
release 1.0 it was 93.2% and passed. The fit that got it there is the
second one. It was made on 2026-12-20 with commit 64240ab.

First fit
---------

Commit 5ee4794 (2026-12-20 18:53) fitted the factors to the router's own
extraction of the first routed block. Its message gives: total capacitance
+3.6% to -0.5%, nets within 15% 83.1% to 89.2%, worst of the 200 paths +5.9%
to +3.0%. The comment it left in the set-up adds: "Against sign-off's own
extraction of that layout the same estimate is +4.1%, 76.9% and +4.6%". The
first whole sign-off run (layout 18cd18f, configuration 7decabe) then ran
the own checks on its own database:

.. code-block:: text

   estimate_total_cap                -0.4%       8%  PASS
   estimate_net_cap                  89.2%      90%  FAIL (pending)
   estimate_path_delay               +3.0%       5%  PASS

Cause and fix
-------------

The router's extraction reads about 10% more capacitance than the plain
OpenROAD session in which sign-off extracts: 524.8 against 475.1 pF on one
routed layout (message of 64240ab). The views commit 2cbca26 measured 10.3%
more at ss and 6.4% at ff. So the factors had been fitted to the wrong
reference, and the figures had been judged against it.

Commit 64240ab (2026-12-20 22:24) made three changes. The own checks now
extract the routed DEF as sign-off does (``scripts/extract_spef.tcl``). The
factors were refitted to such an extraction of a routed layout of 4efb014's
flow (one transform per cycle, 6,537 nets over 100 um). The judged net
capacitance is now the one the driver sees, wires and pins, and the wires
alone are still printed. From the commit and the set-up's comment: total
+2.2% → -1.9%, nets within 15% 91.2% → 92.9% (wires and pins, as the fit
predicts), and wires alone 81.1% before the fit.

.. table:: Factors on R and C per layer (``LAYER_FIT``)

   =====  ============================  ==============================
   Layer  5ee4794 (router's reference)  64240ab (sign-off's reference)
   =====  ============================  ==============================
   met1   0.979, 1.003                  1.003, 0.912
   met2   1.014, 1.014                  1.018, 0.976
   met3   0.907, 0.885                  0.912, 0.832
   met4   0.891, 1.050                  0.897, 1.052
   =====  ============================  ==============================

The release build of 3841899 (2026-12-21, its log)
checked the estimate against sign-off's own SPEF:

.. code-block:: text

   estimate: 5670 nets over 100 um, wires estimated 217.2 pF, extracted 220.2 pF, pins 97.4 pF
   estimate: wires alone, not judged: total -1.4%, nets within 15% 83.8%
   estimate: total capacitance -0.9%, limit 8%, PASS
   estimate: nets within 15% 93.2%, at least 90%, PASS
   estimate: 200 of 200 paths within 5% of the extracted delay, worst +2.0% (u_hdr.count[7]$_DFF_PN0_/Q to u_hdr.high_0[18]$_DFF_P_/D, 10.129 against 9.935 ns), PASS

Before and after
----------------

.. table:: Estimate against extraction, nets over 100 um and the 200 worst paths

   ==========================  ====================  ====================  ====================
   Figure                      First sign-off        Refit, fitting        Release 1.0
                               (7decabe, 18cd18f)    layout (64240ab)      (3841899)
   ==========================  ====================  ====================  ====================
   Reference extraction        router's (see below)  plain OpenROAD        sign-off's SPEF
   Total capacitance, judged   -0.4% (wires)         -1.9% (predicted)     -0.9% (wires, pins)
   Nets within 15%, judged     89.2% (wires), FAIL   92.9% (predicted)     93.2%, PASS
   Nets within 15%, wires      89.2%                 81.1% before the fit  83.8%
   Worst of 200 paths          +3.0%                 not given             +2.0%
   Same, against sign-off's    +4.1%, 76.9%, +4.6%   (is sign-off's)       -1.4%, 83.8%, +2.0%
   extraction (total, wires                                                (wires alone)
   share, paths)
   ==========================  ====================  ====================  ====================

The last row of the first column comes from 5ee4794's comment on "the
flow's first route". That route was made before 18cd18f was committed, and
the records do not say whether it is the layout that the first sign-off
checked.

Not checked
-----------

The before and after figures that were judged are not like for like. The
89.2% counts wires alone, against the router's extraction, as far as the
records show: the first sign-off record does not say which extraction its
own checks read, and the checks then extracted in the router's session
unless given a SPEF. The 93.2% counts wires and pins against sign-off's
SPEF. The pins (97.4 pF here) are the same on both sides and make the
relative errors smaller. Compared in the same way (wires alone, against
sign-off's extraction), the share went from 76.9% on the route of 5ee4794's
comment to 83.8% at release (81.1% on 64240ab's fitting layout before the
fit). That is better, but it would still fail 90% if the wires alone were
judged.

Neither fit left a log. The runs and databases behind 5ee4794's fit and
64240ab's fit were not kept. The 91.2% and 92.9% are what the fit predicted
on its own fitting layout, and they were not measured again there. That
layout had one cycle per transform, while the release has two. The own-check
figures of the validation runs and of the earlier build of 3d54c70 were not
kept either. Small differences stand between records that may concern the same
layout:
5ee4794 gives -0.5% total and the first sign-off -0.4%, and
``signoff/pending`` at 5ee4794 gave 89.1% where 17067cc gave 89.2%. No log
is left to settle them.
