r22: one make signoff from a clean checkout
===========================================

A clean clone of commit 3aa351e, with ``build`` a link to an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

It synthesized and laid out the partition, wrote its abstract and views, signed the partition off
while the top was laid out, then signed off the top, each followed by flat timing. The partition's
DEF and GDS came out byte for byte as in r13, r17 and r20. The top's DEF and GDS came out byte for
byte as the last trial layout of r21, so the ECO, sign-off and flat-timing figures of both agree.
The lines of both runs are in ``reports/r22_lcf_lane_signoff.txt`` and
``reports/r22_fethiye_lcf_signoff.txt``, and ``signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup, hold (sign-off slack)
     - +3.9 ps, +9.8 ps
     - +1.9 ps (functional mode, SS), +0.8 ps (shift mode, FF)
   * - port skew at SS, TT, FF (sign-off clocks)
     - passed
     - 8.4, 9.9 and 15.3 ps from the top's mean (542.5 ps at SS), against 33.9 ps
   * - clock-pin slew at TT (sign-off clocks)
     - passed
     - 37.5 ps at most, against 60 ps
   * - static IR drop, VDD and VSS (sign-off ir)
     - passed (the same layout dropped 1.06% and 0.92% in r13)
     - 1.34% and 1.30%, against 1.8%
   * - flat timing, SS and FF, both modes
     - passed
     - passed
   * - registers of both levels at SS (flat timing)
     - 
     - 516.8 to 581.9 ps, 65.0 ps apart
   * - egress registers at SS (flat timing)
     -
     - 534.0 to 542.9 ps, mean 538.1 ps
   * - power at TT, cells
     - 79.4 mW, 74,875
     - 900.5 mW, 79,212 of its own
   * - time
     - 24 minutes (8 jobs), while the top was laid out
     - 73 minutes (8 jobs), then 4 minutes of flat timing; the whole make signoff took 117 minutes

r23: the release run
--------------------

The top was then judged under the release bars in the same checkout, at commit 7f5d8ed (the record of
r22), with ``make signoff-level LEVEL=fethiye_lcf SIGNOFF_ARGS=--release``. A partition run with
``--release`` was started beside it and stopped twice because the machine ran short of memory (the
top's sign-off process alone reached 22 GB). Each start empties the partition's report folder, and the
top's power, ir and levels checks read the partition's report from there, so the top's run ended in
SIGNOFF FAIL: those three checks stopped on the missing file, and record found no power figure to
compare. The folder was filled again with the partition's release run of r20, whose report names the
same DEF, GDS, netlist and RTL, but only after power and ir had run. The other 26 checks passed with
r22's figures (``reports/r23_fethiye_lcf_signoff.txt``). power, ir and levels were run once more on
their own against that report (``signoff run --only power,ir,levels``): all three passed (900.5 mW,
1.34% and 1.30%), with the verdict SIGNOFF PARTIAL that such a run gives.

Neither run of r23 changed a file of the flow. The whole release run of both levels, the top's alone
on the machine, was made as r24 (``r24_release.rst``): SIGNOFF PASS at both levels.
