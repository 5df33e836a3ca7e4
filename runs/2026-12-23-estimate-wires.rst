Estimate against extraction on the wires alone
==============================================

The own estimate check compares the pre-route wire estimate of the nets
longer than 100 um with the extraction. Since commit 64240ab it had added
each net's pin capacitance to both sides before comparing. A pin's
capacitance comes from Liberty and is the same number in both, so adding it
made every relative error smaller and the check weaker than the target.
Commit af8f1c6 judges the total and the share within 15% on the wire
capacitance alone, as the extraction gives it, and prints the figure with
pins unjudged. Its self-test, run in CI, judges a made-up table in which the
pins would hide a wire error of +20% on half the nets, and fails it.

Runs
----

On 15 cores, 2026-12-23, in one build folder. The layouts and the tables
were made from commit 44c82b4, whose layout and check scripts af8f1c6 leaves
as they are, and the tables were judged again at af8f1c6:

1. ``make pls-src``, then ``make CONFIG=CONFIG pls-final pls-gds`` for both
   configurations side by side. This rebuilt release 1.2.1's layouts, whose
   ``final.def`` files have the sums of that release (``7a749e21...`` and
   ``d95ae23f...``), and the PLS turn ECO on each.
2. ``signoff run signoff/CONFIG.toml --only parasitics`` on the four
   layouts, each with its own output folder (3 of 3 items passed each).
3. ``make CONFIG=CONFIG check-estimate`` with ``CHECK_SPEF`` set to that
   run's ``ss_100C_1v60.spef``, then ``check-estimate-fit`` and
   ``check-estimate-spread`` on its tables.

The check fails on every layout that it reads, as the target says it must:

.. code-block:: text

   estimate: 5770 nets over 100 um, wires estimated 227.0 pF, extracted 229.9 pF, pins 100.3 pF
   estimate: wires and pins, not judged: total -0.9%, nets within 15% 93.7%
   estimate: wire capacitance total -1.3%, limit 8%, PASS
   estimate: wire capacitance of nets within 15% 83.6%, at least 90%, FAIL
   estimate: 200 of 200 paths within 5% of the extracted delay, worst +2.4% (...), PASS
   estimate: FAIL

.. table:: Estimate against sign-off's extraction, nets over 100 um

   ================================  ===========  ===========  ==============  ===================
   Figure                            ``fsync``    ``fsync``    ``fsync_fast``  ``fsync_fast``
                                     1.2.1        PLS turn     1.2.1           PLS turn
   ================================  ===========  ===========  ==============  ===================
   nets                              5,770        5,846        6,956           7,027
   total, wires (judged, 8%)         -1.3%        -1.1%        -1.7%           -1.7%
   within 15%, wires (judged, 90%)   83.6%        83.7%        84.1%           83.9%
   total, wires and pins (before)    -0.9%        -0.8%        -1.2%           -1.2%
   within 15%, wires and pins        93.7%        93.6%        93.6%           93.6%
   (before)
   worst of 200 paths (5%)           +2.4%        +2.7%        +2.1%           +2.1%
   ================================  ===========  ===========  ==============  ===================

The release 1.2.1 figures with pins equal those of its record, as the layouts
and the extraction are the same.

Cause
-----

The estimate is unbiased (median error -1.2% in ``fsync``) but wide: the
10th and 90th percentiles of the error are -13.1% and +14.9%, so about one
net in six lies outside 15%. The fit does not help. Refitting the set-up's
four per-layer capacitances to this extraction moves the share from 83.6% to
83.5% (``fsync``) and from 84.1% to 84.3% (``fsync_fast``), by the fit's
linear prediction, since the values already are that least-squares fit.

The spread is not in the global route's lengths either. The extracted wire
capacitance of these nets runs from 0.139 to 0.208 fF/um (10th to 90th
percentile), and even a fit on the detailed route's own lengths by layer and
its via counts brings only 80.7% (``fsync``) and 77.7% (``fsync_fast``)
within 15%. Coupling is 15% to 48% of a net's wire capacitance and goes with
lower errors (correlation -0.20), which accounts for part of the spread. The
rest depends on the wiring around each net, which no per-layer value given
the lengths can follow.

.. code-block:: text

   spread: 5770 nets over 100 um
   spread: estimate within 15% 83.6%, errors -13.1% to +14.9% (10th to 90th percentile)
   spread: extracted wire capacitance 0.139 to 0.208 fF/um (10th to 90th percentile)
   spread: fit on detailed route lengths by layer, within 15% 75.0%
   spread: fit on detailed route lengths by layer and vias, within 15% 80.7%
   spread: coupling 15% to 48% of a net's wire capacitance (10th to 90th percentile), correlation with the error -0.20

Meeting nine in ten needs another way of estimating in the set-up, for
example a coupling term from the global route's use of each tile, and a new
layout signed off with it. The set-up (``flow/lib/kit_setup.py``,
``flow/lib/kit.tcl``) is frozen with release 1.2.1 and cannot change, so the
miss is listed in ``tb/pending`` under ``estimate_net_cap`` with these
figures, and the README shows it as a miss.

Not run
-------

No layout changed and no whole sign-off ran. The other own checks and
``make own-checks`` were not run again. Given the estimate's results and the
pending list alone, the summary script marks the share FAIL (pending) and
reads OPEN. No other estimate was tried, since it would change the frozen
set-up.
