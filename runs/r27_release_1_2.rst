r27: the recorded run of release 1.2
====================================

A clean clone of commit 893351a, with ``build`` a link to an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

It synthesized and laid out both levels from the RTL, signed off the partition while the top was
laid out, then signed off the top, each followed by flat timing, with the scan shift and four-state
simulations of each level's final netlist beside its sign-off. The run took 142 minutes. Three
earlier clean-checkout runs of release 1.2 were stopped on faults that r26 describes. ``make
handoff`` and two more seeds of the partition's DRC ran in the same checkout beside the top's
sign-off, on the same layouts.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: 29 checks passed, faults failed (below)
   * - setup, hold (sign-off slack)
     - +6.5 ps, +8.8 ps (shift mode, FF)
     - +19.1 ps, +7.7 ps (FF, both modes)
   * - static drop, VDD and VSS
     - 0.91%, 0.92%
     - 1.56%, 1.38%
   * - power at TT
     - 79.5 mW
     - 904.5 mW
   * - cells after synthesis
     - 74,906
     - 81,496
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
     - 1 of 3: two failed on the clean copy
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The lines of both runs are in ``reports/r27_lcf_lane_signoff.txt`` and
``reports/r27_fethiye_lcf_signoff.txt``, and the top's later runs in ``reports/r27_fethiye_lcf_faults_r28.txt``.

The top's faults check
----------------------

The top's configuration plants three faults in copies of the project. The four-state run's fault was
caught. The floorplan and flat timing faults failed without their fault::

    ERROR faults       1 of 3 items passed, 624 s
            error floorplan_moved_pin: the command fails without the fault: make[2]: *** [Makefile:147: check-final-floorplan] Error 1
            error flat_timing_gray: the command fails without the fault: make[2]: *** [Makefile:254: flat-timing] Error 1

Both commands read the top's scan chain file, which at 1.2 MB is over the size that sign-off copies
unasked, and the floorplan check in the copy failed on it (``FAIL: scan chain file
build/flow/fethiye_lcf/scan_chains.txt``). The partition's chain file is smaller, so its four faults
were caught. Commit 99c6b93 lists the file among both faults' needs. The design and layout are not
touched by it, and every other check of the top passed. The top's sign-off then ran again on the
same layout in the same checkout (r28 below).

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches per chain
     - pattern
     - result
   * - ``lcf_lane``
     - 4
     - 2,525, 2,524, 2,525, 2,524
     - 1, 0, 0, 1
     - 256 random bits
     - 0 bits wrong on every chain
   * - ``fethiye_lcf``
     - 4 of its own and the partitions' 32 through its pins
     - 6,008 on each of its own; the partitions' as above
     - 1, 0, 0, 0; the partitions' as above
     - 256 random bits
     - 0 bits wrong on every chain

The four-state runs checked ``trace_valid``, ``trace_last``, ``deskew_marker``, ``lane_locked`` and
``ring_out_valid`` at the partition and ``egress_tvalid``, ``egress_tlast`` and ``ring_out_valid``
at the top, in each of 2,656 core cycles after the resets.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``lcf_lane/final.def``
     - a46e5df3da7fb4d66adce304922c2068a50800dca6c70a7f0ca489d83181d55f
   * - ``lcf_lane/final.gds``
     - aa44a3712b7654c5b3f47977eef72b48a73065c8521b00e2532b96874322336e
   * - ``fethiye_lcf/final.def``
     - 4bbad321d7707df1596f5769711648487a57bf0055ee8ed20275bda0a48720b3
   * - ``fethiye_lcf/final.gds``
     - d5b94131ade944cbc4ef083f79f142a0b5eac5c6d51ba85ca6859329ccb0b5e8

The partition's DEF and GDS equal those of the last trial of r26, built in another folder.

Hand-off and DRC seeds
----------------------

``make handoff`` wrote and read back every view of both levels in 2,746 s: READ BACK PASS for all 18
views and corners, and no failed item in any of its 8 flat timing reports. The excerpts in
``reports/handoff_*.txt`` come from it.

Sign-off's DRC judges the windows that it draws. On the partition, ``signoff run --only drc --seed
2`` and ``--seed 3``, each with its own ``--out``, drew 47 of the 231 windows each and passed (951 s
and 914 s). The same runs on the top were stopped unfinished after about 90 minutes, to leave the
machine to r28, and have no result.

Release bars and r28
--------------------

After the recorded run, the same checkout ran the partition's sign-off under the release bars::

    make signoff-level LEVEL=lcf_lane THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--release

No stage was redone. It ended in SIGNOFF PASS with 30 checks, the record among them (16 of 16 figures
within r27's), and flat timing, the scan shift of the 4 chains and the four-state run passed, in 33
minutes beside the top's second run. Its lines are in ``reports/r27_lcf_lane_release.txt``.

With commit 99c6b93 pulled into the checkout, the top's sign-off ran again on the same layout (r28,
``make signoff-level LEVEL=fethiye_lcf THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record``). At
twelve jobs beside the partition's release run the sign-off command was killed for want of memory
after 413 s, when 10 of its checks had passed (``Killed`` in its output), and r28 has no verdict.
Flat timing and both simulations, which the target runs after it, passed again. A whole run of the
top's sign-off takes about 90 minutes and was not repeated. The top's faults check alone ran on the
same layout with the fixed configuration::

    signoff run -j 8 signoff/fethiye_lcf.toml --only faults --out build/check/fethiye_lcf_faults

It passed, 3 of 3 faults caught (``PASS  faults       3 of 3 items passed, 2061 s``, then ``SIGNOFF
PARTIAL``, as a run of some checks ends), in 34 minutes: the moved pin failed the floorplan check,
the unknown ring input the four-state run, and the slowed Gray bit flat timing at SS. The top is therefore not signed off by one run: every check passed in r27 but faults,
and faults passed alone afterwards. It has not been run under the release bars.
