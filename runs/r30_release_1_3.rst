r30: the release bars and the hand-off of release 1.3
=====================================================

Run r30 judged the layouts of run r29 again under the release bars, wrote and read back the
hand-off views, drew two more sets of DRC windows on the partition, and timed CI. No layout was
built and no RTL, constraint or flow file changed; the build folder is r29's, whose partition DEF
is bf83810a... and top DEF 1e6fe6c5... (``r29_lane_fixes_release_1_3.rst``, Layouts).

Release bars
------------

The partition's run, in the checkout of commit cbaef48, with the machine shared with the hand-off
and the DRC seeds below::

    make signoff-level LEVEL=lcf_lane SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

and the top's, in the checkout of commit 29d367f, after the partition's had ended::

    make signoff-level LEVEL=fethiye_lcf SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

The commits between r29 and these checkouts change the unit bench's reading of a bound, the CI
target, the lane reset check of the routed partition and documents; no stage of either layout was
redone.

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--release``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, rebuilt, levels
     - SIGNOFF PASS, 31 checks; not applicable: frozen, antenna, rebuilt
   * - record (figures against ``signoff.csv``, r29)
     - 16 of 16 within
     - 17 of 17 within
   * - setup, hold (sign-off slack)
     - +3.7 ps (``timestamp[41]``), +6.8 ps (``timestamp[28]``, FF, shift mode)
     - +18.5 ps (``egress_tready`` into ``u_egress.select[31]``), +7.1 ps (FF, both modes)
   * - flat timing, SS and FF, both modes, and the floorplan check of the final DEF
     - passed
     - passed
   * - scan shift simulation of the final netlist
     - 4 chains, 0 of 256 bits wrong on each
     - 36 chains, 0 of 256 bits wrong on each
   * - four-state simulation of the final netlist
     - passed, 2,656 core cycles
     - passed, 2,656 core cycles
   * - planted faults (sign-off ``faults``)
     - 4 of 4 caught
     - 3 of 3 caught
   * - mutants
     - passed, the same three survivors as in r29
     - passed
   * - time, start to the end of the simulations
     - 22 minutes
     - 108 minutes to the verdict, 123 minutes in all

The lines are in ``reports/r30_lcf_lane_release.txt`` and ``reports/r30_fethiye_lcf_release.txt``.
Each level's recorded figures equal r29's to the record's rounding.

Hand-off
--------

``make handoff``, in the checkout of commit fddda52 beside the partition's release run, wrote the
views of both levels and read each back in a fresh timer session in 2,429 s: READ BACK PASS for all
18 views and corners, and no failed item in its 8 flat timing reports. Its excerpts, in
``reports/handoff_*.txt``, give ``core_clk`` at 546.7 to 593.6 ps from the top's pin at SS over both
levels (46.9 ps apart against 120 ps), the egress registers at 547.3 to 561.8 ps (window 525 to
575 ps), ``rx_lane_clk`` at 179.8 to 195.7 ps from the top's pin and the Gray buses at 164.4 ps at
most. The integration notes' clock, egress, boundary and power figures are taken from these reports,
from r29's flow reports and from the release runs above, each row naming its run.

DRC seeds
---------

Sign-off's DRC judges the windows that it draws. On the partition, in the checkout of commit
fddda52, ``signoff run -j 2 signoff/lcf_lane.toml --only drc --seed 2`` and ``--seed 3``, each with
its own ``--out``, drew 47 of the die's 231 windows each and passed (782 s and 793 s;
``reports/r30_lcf_lane_drc_seeds.txt``). No seed was run at the top.

CI
--

``.ci/run`` in a clean export of commit cbaef48, with an empty build folder and an empty ``HOME``,
alone on the machine, passed in 1,551 s. Both levels' final DEF came out byte for byte r29's
(bf83810a... and 1e6fe6c5...). The run before it, on the commit that r29 landed, had failed in CI
after 1,879 s: ``make unit-timeout`` read its near_full bound from the constraints by a pattern that
the constraint no longer had (commit 5dbe107 reads the present one).

The lane reset check of the routed partition then joined CI, and ``.ci/run`` in a clean export of
commit 0e7a0b3, the same way, passed in 1,536 s; both levels' final DEF and GDS came out byte for
byte r29's. On the r29 partition the check passes with the RTL check's figures, 167 sources of which 10 reach one core or ring endpoint and
none more, 166 registers cleared by the lane reset, 4 of them in the core and ring domains; its
planted fault copies ``lane_flush`` and is caught at ``u_lane_reset_core_sync.stage[1]`` (2
endpoints).
