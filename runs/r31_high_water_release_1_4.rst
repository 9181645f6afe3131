r31: the high-water mend and the layouts of release 1.4
======================================================

The lane bridge's high-water sample took the write side's occupancy across the lane reset's
asynchronous assertion (review row C25). The RTL was mended, the lane reset check was extended to
the lane domain at both the RTL and the routed partition, and both levels were laid out and signed
off again. The top's RTL is unchanged.

High-water sample
-----------------

The running maximum ``interval_max`` and the ``sample`` register of ``lcf_lane_cdc`` are lane-domain
registers on the core reset only. Both took ``occupancy_max``, the larger of the write side's
``wr_occupancy`` and ``interval_max``, through a comparator and a multiplexer. The lane reset clears
``wr_occupancy`` at any moment of ``rx_lane_clk``, so a clear inside their window could mix bits of
the old occupancy with bits of the running maximum (15, then 16, read 31). The occupancy now goes
through two registers on the core reset, ``occupancy_capture`` and ``occupancy_seen``, ahead of the
running maximum (commit 87e18b6). A clear leaves each bit of the first at its old value or at zero,
settled before the second takes it, and the mark follows the occupancy two lane cycles late.

The lane reset check's second run (commit f2ad1ac) traces ``rx_rst_n`` into the lane domain. Its
endpoints are the registers that the lane reset does not clear and that keep a value across it, and
each endpoint that a source reaches must load one register bit of its domain at most. On the RTL
before the mend::

    source u_elastic_buffer.wr_occupancy[5:0] reaches 12 endpoint bits, each bit 12 or more:
      u_lane_cdc.interval_max[5:0]
      u_lane_cdc.sample[5:0]
    LANE RESET CHECK FAIL: 6 of 167 sources reach more than one endpoint, 12 endpoint bits in 2 registers; 6 of 15 captures pass their value to more than one register bit

and after it::

    LANE RESET CHECK PASS: each of 167 sources reaches at most one endpoint, each of 9 captures passes its value to at most one register bit

The nine captures are ``event_toggle[2:0]`` and ``occupancy_capture[5:0]``. The planted faults put
back the old form and a single capture stage, and both are caught. The same rules run on the routed
partition's database through the timer (commit 0f1e326), with the RTL check's figures, and a fault
planted in the session (``occupancy_seen``'s loads moved back onto ``wr_occupancy``) is caught at
``u_elastic_buffer.wr_occupancy``. The frontend's 1,520 pipeline registers, which have neither reset,
enable nor feedback, are traced through and reach no endpoint. The register files' write pins are
not endpoints, and the one window that leaves is listed as review row C26.

Partition
---------

The partition was laid out from the files of commit 0f1e326 and signed off with ``--record``. Its
benches, coverage and mutants then left a new survivor: ``u_lane_cdc.sample`` loaded in every lane
cycle. It keeps one occupancy a handshake round of about eight lane cycles, and lost the peak of 31
to 32 words after a hold timeout, which lasts about two lane cycles. The deskew run's bound after a
timeout was 28 words. It is now 31, the least peak of the timeout loop at the bench's clocks
(commit 8e6c686). In 80 seeded deskew runs the mutant read 29 or 30 in all 240 timeouts and the RTL
31 or 32. The release run on the same layout then caught the mutant and left the three survivors of
r29.

Top
---

The first top layout on the new partition ended 2.2 ps short of setup at ``egress_tdata[54]``,
through all three of the ECO's sizing rounds::

    routed, round 0              setup     -2.2 hold      8.1
    routed, round 1              setup     -2.2 hold      8.1
    routed, round 2              setup     -2.2 hold      8.1

The path ran from ``u_egress.select[1]`` through a hold buffer that the tree step had put on the
select register's net to 13 egress outputs, 41.7 ps at SS, with 38.7 ps of hold in hand through it
at FF in the functional mode and 38.4 ps in the shift mode. The ECO takes hold buffers off failing
paths only before its first repair, when this path still passed, and its sizing rounds only size
cells. Each sizing round now also takes hold buffers off the paths that miss setup, and pads hold
again where it then fails (commit 0edd8b3, at the top only)::

    routed, round 0              setup     -2.2 hold      8.1
    hold buffers taken out, round 0 12
    routed, round 1              setup     -3.6 hold      8.1
    hold buffers taken out, round 1 6
    routed, round 2              setup      0.5 hold      8.1

The partition's layout, built again with that ECO, came out byte for byte the same.

Runs
----

Both levels were laid out with ``make flow`` in one build folder, the partition from the files of
commit 0f1e326, then ``make abstract``, and the top from those of commit 0edd8b3. The partition's
sign-off ran beside the top's first layout::

    make signoff-level LEVEL=lcf_lane SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

the top's after its second layout::

    make signoff-level LEVEL=fethiye_lcf THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

and the partition's release bars, with the bench of commit 8e6c686, beside the top's sign-off, and
the top's after it, beside CI::

    signoff run -j 4 signoff/lcf_lane.toml --release --out build/check/lcf_lane_release
    signoff run -j 8 signoff/fethiye_lcf.toml --release --out build/check/fethiye_lcf_release

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - verdict, with ``--release``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - SIGNOFF PASS, 31 checks, record 17 of 17
   * - setup, hold (sign-off slack)
     - +3.8 ps (``timestamp[52]``), +9.4 ps (FF)
     - +16.7 ps (a crossbar register into a trace bank's address), +2.6 ps (TT, both modes)
   * - egress outputs, setup and hold
     -
     - +52.5 ps, +45.2 ps (FF)
   * - static drop, VDD and VSS
     - 0.91%, 0.92%
     - 1.44%, 1.42%
   * - power at TT
     - 79.5 mW
     - 908.6 mW
   * - cells after synthesis
     - 75,319
     - 80,690 of its own
   * - exceptions, excepted endpoints
     - 15, 2,335
     - 10, 1,520
   * - flat timing, SS and FF, both modes, and the floorplan check of the final DEF
     - passed
     - passed
   * - scan shift simulation of the final netlist
     - 4 chains (2,529, 2,530, 2,529, 2,529 flops), 0 of 256 bits wrong on each
     - 36 chains (the top's four of 6,008 flops and the partitions' 32), 0 of 256 bits wrong on each
   * - four-state simulation of the final netlist
     - passed, 2,656 core cycles
     - passed, 2,656 core cycles
   * - planted faults (sign-off ``faults``)
     - 4 of 4 caught
     - 3 of 3 caught
   * - mutants
     - passed; with ``--record`` a fourth survivor, ``u_lane_cdc.sample`` loaded in every lane cycle,
       caught with ``--release`` after the bench's change; left: the write pointer synchronizer
       without reset, the Forney stage's ``picked_valid`` stuck at 1, the lane bridge's spacing
       send term stuck at 1
     - passed; survivors: the deskew threshold loaded when a hold ends by disarming, the read pointer
       synchronizer without reset, the ring node's first send term stuck at 1, ``counted_last``
       without reset

Flat timing gave ``core_clk`` 217.5 to 241.4 ps from the partition's pin (23.8 ps of skew), every
register of both levels at 531.6 to 615.2 ps (83.5 ps apart, against 46.9 ps on the 1.3 layout and a
limit of 120 ps), the egress registers at 543.1 to 555.2 ps, ``rx_lane_clk`` 171.3 to 183.3 ps from
the partition's pin, the Gray buses 161.6 ps (write pointer) and 149.8 ps (read pointer) at most, and
4.0% and 7.1% SLVT cells. The egress port registers stand at most 9.5, 18.0 and 26.3 ps from the
top's mean at SS, TT and FF (limit 33.9 ps). The report lines are in
``reports/r31_lcf_lane_signoff.txt``, ``reports/r31_lcf_lane_own_checks.txt``,
``reports/r31_lcf_lane_release.txt``, ``reports/r31_fethiye_lcf_signoff.txt``,
``reports/r31_fethiye_lcf_own_checks.txt`` and ``reports/r31_fethiye_lcf_release.txt``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``lcf_lane/final.def``
     - 824ae6e23a91cb547bcad597ba4888d67d9b7acc80c8a0993372e5b870ffce5d
   * - ``lcf_lane/final.gds``
     - 47a81379640b9d5138aaae153aa2dac74af9bb9a64419232e90550029a9a47ca
   * - ``fethiye_lcf/final.def``
     - 21f93b6170bda8a16fe0498f8ff8cf5c5e4e13e188fcf74a6fdcdac74556eeac
   * - ``fethiye_lcf/final.gds``
     - b861cf3e952e6c3f005c04f7f930dddf53464efb4a21a6a7a89552a8cd81885e

Not run
-------

* ``make handoff`` and the extra DRC seeds were not run on the 1.4 layouts.
* The first top layout, 2.2 ps short, was not signed off.

CI
--

``.ci/run`` passed in a clean checkout of commit f447413 with an empty build folder and an empty
``HOME`` in 2,134 s, while the top's release sign-off ran beside it with 8 jobs. Both levels' final
DEF and GDS came out byte for byte as above, and the lane reset checks of the RTL and of the routed
partition passed with their planted faults caught. Run again alone on the machine, in a clean
checkout of commit 6e5aab5, it passed in 1,727 s with the same DEF and GDS.
