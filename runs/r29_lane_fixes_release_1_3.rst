r29: the lane fixes and the layouts of release 1.3
==================================================

Three faults of the lane partition were mended in the RTL and the constraints, and both levels were
laid out and signed off again. The top's RTL is unchanged.

Relock
------

After three marker misses in a row the lane lost lock within the first words of a codeword. The
front end stopped writing, and nothing in the entry stream marked the break. The gearbox found the
cut codeword only when the relock entry reached the head of the buffer, padded it at eight symbols a
cycle for about 66 cycles without reading, and the relocked lane wrote 37 words into 32 entries. The
front end now writes a break entry, bit 137 alone, on the word after the lock loss, so the padding
runs while the lane searches (commit 3505f7b).

The lane bench's ``relock`` run (commit f13bdd5) loses lock at the third of three markers with 6 of
12 marker symbols wrong and checks the counters, the lock marker and the first flit after the
relock. On the RTL before the mend it failed on every one of 16 seeds::

    BENCH FAIL ... record 46 (sequence 50), first flit after the relock: flagged incomplete
    BENCH FAIL ... relock, eb_slips: counter 0x07 reads 7, expected 0 to 0
    BENCH FAIL ... relock, incomplete: counter 0x0f reads 3, expected 1 to 1

With the mend it passed on 12 seeds, and the first word to timestamp fell from up to 209 to 158 to
160 core cycles. Two allowances of the lane bench after a relock, up to 10 slips and a codeword
period of extra latency, matched this fault exactly and were taken out (commit 8c8f7c3).

Lane reset in the core domain
-----------------------------

The lane reset's core-domain synchronizer output falls at any moment of ``core_clk``. It fed about
50 gearbox registers through logic of different depth, and the read side of the elastic buffer,
reset by the same assertion, fed ``rd_valid`` into the gearbox's queue and ``deskew_timeout`` into
its 32-bit counter. A layout could deliver the assertion at two edges and leave the gearbox's fill
out of step with codeword starts until a core reset. Now one flop, ``lane_flush``, registers the
level. The gearbox flushes from it, the read side's reset synchronizer takes it beside the core
reset, and the read side's outputs are masked by it from the same edge. The lane bridge registers
its synchronized lane reset once.

``make check-lane-reset`` (commit 414ef78) reads the partition's RTL as single-bit cells and fails
if any source that the lane reset clears asynchronously reaches more than one core-domain or
ring-domain register. On the RTL before the mend::

    LANE RESET CHECK FAIL: 27 of 236 sources reach more than one endpoint, 920 endpoint bits in 33 registers

and after it::

    LANE RESET CHECK PASS: each of 167 sources reaches at most one endpoint

The first form of the mend cleared the read side synchronously from ``lane_flush`` (commit
ea3016a). Synthesis then gave 75,701 cells, over the 75,000 planned, and the cell count moved by
600 on a change of a few lines elsewhere. The form of commit d427da2, a reset synchronizer that
takes ``lane_flush``, gave 74,766 cells, against 74,912 before the mend.

Hold timeout
------------

A hold that times out with the head and skid register both full reads its first word four core
edges after ``near_full`` is seen, and the write side sees the read two lane edges after it arrives.
With 677 ps on ``near_full`` and 600 ps on the read pointer, the bounds that applied, the write side
could take its fifth write past occupancy 28 before it saw the read, and the word was lost. The two
crossings may take 902 ps together at +100 ppm. ``near_full`` is now held to 250 ps and the read
pointer to 400 ps (commit 04120aa). ``make unit-timeout`` runs 300 timeouts at each end of the lane
clock's range on a copy of the elastic buffer with those bounds plus 60 ps as crossing delays:

.. list-table::
   :header-rows: 1

   * - crossing delays
     - +100 ppm
     - -100 ppm
   * - 310 ps and 460 ps (the bounds and 60 ps)
     - 0 slips in 300, worst occupancy 32
     - 0 slips in 300, worst occupancy 32
   * - 737 ps and 660 ps (the old bounds and 60 ps)
     - 236 slips in 300
     - 229 slips in 300

Layout
------

The partition's timestamp and ``deskew_release`` inputs have about 15 ps between setup at SS and
hold at FF in the shift mode, where the core domain's registers come 41 ps after the mean arrival
of ``scan_clk`` and 38 to 42 ps before that of ``core_clk`` at SS. With the ECO's 5 ps hold margin
and one sizing round the first layout ended 1.0 ps short of setup and 1.9 ps short of hold in the
shift mode. The ECO's sizing rounds now also repair hold where the reroute leaves it short, and the
partition keeps 2 ps of hold margin and runs rounds while setup has less than 3 ps. Sign-off's first
look at an earlier trial found the inverted ``test_mode`` into the clock multiplexers at 425 ps of
slew against 320, which no repair saw under case analysis, so the partition's ECO frees it for slew
repair as the top's does.

The top's layouts on the new partition met three faults of the flow, each mended at its cause:

.. list-table::
   :header-rows: 1

   * - layout
     - what stopped it
     - mend
   * - first
     - two end-of-line markers at ``u_lane_2``'s ``ring_rst_n`` pin through three router calls, after
       which the last call destroyed the net's wires; the ECO's extraction stopped on the open net
     - up to five router calls, and the wires stay after the last (commit d315dea)
   * - second, on the final partition
     - one short on M6 after five calls, in 130 um2 of the north strip by the second reader that held
       233 of the top's 1,032 AND4 cells; routing took 3,018 s and the ECO's extraction stopped
     - AND4 cells keep a free site on either side at placement (commit ebccf26)
   * - third
     - two end-of-line markers at ``u_lane_5``'s ``ring_rst_n`` pin through five router calls and
       the ECO's five: the wire climbed on M3 beside the partition's edge and met the M4 pin through
       a 39 nm stub
     - M3 and V3 kept 0.3 um clear of a partition's side edge beside each of its 280 side pins at
       the route stage (commit 68e28d5)
   * - fourth
     - none: routed in 289 s with no marker, ECO +10.1 ps of setup and +8.5 ps of hold, layout check
       passed
     -

The partition's layout was built again from the files of the last of these commits in another
folder, and its DEF and GDS came out byte for byte as signed off.

Runs
----

Both levels were laid out with ``make flow`` in one build folder: the partition from the files of
commit f54b9a0, then ``make abstract``, and the top from those of commit 68e28d5. The partition's
sign-off ran beside the top's layouts::

    make signoff-level LEVEL=lcf_lane THREADS=4 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record

and the top's after it::

    make signoff-level LEVEL=fethiye_lcf THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict, with ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold (sign-off slack)
     - +3.7 ps (``timestamp[41]``), +6.8 ps
     - +18.5 ps (``egress_tready``), +7.1 ps (FF, both modes)
   * - static drop, VDD and VSS
     - 0.91%, 0.92%
     - 1.45%, 1.39%
   * - power at TT
     - 79.9 mW
     - 904.9 mW
   * - cells after synthesis
     - 74,723
     - 80,784 of its own
   * - exceptions, excepted endpoints
     - 15, 2,337
     - 10, 1,520
   * - flat timing, SS and FF, both modes, and the floorplan check of the final DEF
     - passed
     - passed
   * - scan shift simulation of the final netlist
     - 4 chains (2,526, 2,525, 2,526, 2,525 flops), 0 of 256 bits wrong on each
     - 36 chains (the top's four of 6,008 flops and the partitions' 32), 0 of 256 bits wrong on each
   * - four-state simulation of the final netlist
     - passed, 2,656 core cycles
     - passed, 2,656 core cycles
   * - planted faults (sign-off ``faults``)
     - 4 of 4 caught
     - 3 of 3 caught
   * - mutants
     - passed; survivors: the write pointer synchronizer without reset, the Forney stage's
       ``picked_valid`` stuck at 1, the lane bridge's spacing send term stuck at 1
     - passed; survivors: the deskew threshold loaded when a hold ends by disarming, the read pointer synchronizer without reset, the ring node's first send term stuck at 1, ``counted_last`` without reset

The partition's flat timing gave ``core_clk`` 230.2 to 247.5 ps from its pin (17.3 ps of skew), now
inside the plan's 250 ps, ``rx_lane_clk`` 147.1 to 162.9 ps, the Gray buses 164.4 ps (write pointer)
and 151.8 ps (read pointer) at most, and 6.4% SLVT cells. Its report lines are in
``reports/r29_lcf_lane_signoff.txt`` and ``reports/r29_lcf_lane_own_checks.txt``, the top's in
``reports/r29_fethiye_lcf_signoff.txt`` and ``reports/r29_fethiye_lcf_own_checks.txt``.

Before the run of record, the partition's and top's benches, coverage and mutants ran alone on the
same RTL (``signoff run --only lock,design,bench,coverage,mutants``). At the partition they passed
with the three survivors above. At the top they passed with five survivors, one of them new:
``u_lane_6.lane_flush`` stuck at 0, which no run could see, since no run reset lane 6 without the
core reset. The top bench's ``resets`` run now runs all eight lanes and resets the seven lanes
other than lane 3 together after lane 3's reset (commit fb1880b); the same fault planted in lane 6
alone then stops on the elastic buffer's assertion at 11.7 us, and the run passes on the RTL in
17.5 s.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``lcf_lane/final.def``
     - bf83810a59ec2ecd1fe00da39efbceeb3758151f2e5a599514e0696db9907f4e
   * - ``lcf_lane/final.gds``
     - 728984fdb64d6a2cea79d63e6466742ecfbffff6af23f4d142f47c6fc685daea
   * - ``fethiye_lcf/final.def``
     - 1e6fe6c5e98e7ed1d6b5d759110a6868990051c394b9142598e4fd4f61634921
   * - ``fethiye_lcf/final.gds``
     - c2e575ba7aab84c5fb6070085bae3d965530b3208381235d9e42e1262be3949f

Not run
-------

* The release bars (``--release``) at either level, ``make handoff`` and the extra DRC seeds were
  not run on the 1.3 layouts. The clock figures of the top and the hand-off excerpts in the
  integration notes that name r27 rest on the 1.2 layouts.
* CI (``.ci/run``) was not timed on this commit.
