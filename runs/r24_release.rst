r24: the release run of release 1.1
===================================

A clean clone of commit 454bb46, with ``build`` a link to an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS="--release --record"

It synthesized and laid out both levels from the RTL and wrote the partition's abstract and views
(32 minutes in all, flat timing included). The sign-off command refused both of its calls, before any
check, with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
its own``: ``--release`` and ``--record`` are not taken together, as Building and testing in the
README already says. Flat timing of both levels passed at SS and FF in both modes on these layouts.
Every DEF and GDS that it wrote is byte for byte the one of r22 (sha256 of ``final.def`` and
``final.gds`` of each level compared), so the figures that r22 recorded in ``signoff.csv`` are this
layout's.

The same checkout then ran::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

No stage of the flow was redone (each reported its inputs unchanged). The partition's sign-off ran
under the release bars beside the top's flow, which had nothing to do, and the top's followed alone
on the machine, each followed by flat timing. The lines of both runs are in
``reports/r24_lcf_lane_signoff.txt`` and ``reports/r24_fethiye_lcf_signoff.txt``. The make target
exited 0, which it does only when both levels end in SIGNOFF PASS and both pass flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--release``
     - SIGNOFF PASS, 29 checks (record 16 of 16 figures within the record)
     - SIGNOFF PASS, 30 checks (record 17 of 17; levels read this run's partition report)
   * - setup, hold (sign-off slack)
     - +3.9 ps, +9.8 ps
     - +1.9 ps, +0.8 ps
   * - power at TT
     - 79.4 mW
     - 900.5 mW
   * - flat timing, SS and FF, both modes
     - passed
     - passed
   * - time (8 jobs)
     - 21 minutes, then flat timing
     - 82 minutes, then flat timing; the second make signoff took 114 minutes

This closes the release run that r23 left open: both levels of release 1.1 pass the release bars on
the layouts that a clean checkout builds, and the partition's release verdict is now this run's, not
r20's. The figures are r22's to the last digit, since the layouts are the same bytes.
