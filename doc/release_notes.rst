Fethiye-LCF release notes
=========================

Release 1.4
-----------

Release 1.4 mends one fault of the lane partition. The top's RTL is unchanged, and both levels are
laid out again.

* High-water mark. The lane bridge's running maximum and sample are lane-domain registers on the core
  reset only, and took the write side's occupancy through a comparator and a multiplexer. The lane
  reset clears the occupancy at any moment of ``rx_lane_clk``, so a lane reset in a flop's window
  could mix bits of the old occupancy and of the running maximum, and report a mark above any
  occupancy held (16 after 15 read 31). The occupancy now goes through two registers on the core
  reset first, and the mark follows it two lane cycles late (design review, row C25). The partition
  gains 12 registers.
* Lane reset check. ``make check-lane-reset`` and ``make check-lane-reset-layout`` also trace the
  lane domain. The registers there that keep a value across the lane reset may take each of its
  sources once, and each such capture may load one register bit of its domain. Both fail on the old
  form of the high-water mark. The register files' write pins are left out, and the write in the
  lane cycle of a lane reset that this leaves is listed as open (design review, row C26).
* Lane bench. After a hold timeout the deskew run holds the high-water mark to the least peak of the
  timeout loop, 31 words at the bench's clocks, which catches a sample register loaded in every lane
  cycle.
* Layout. The top's ECO also takes hold buffers off paths that miss setup in each sizing round.

Run r31 laid out both levels of release 1.4 and signed them off with ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - flat timing, scan shift and four-state simulations
   * - ``lcf_lane``
     - SIGNOFF PASS, 29 checks
     - +3.8 ps, +9.4 ps
     - passed
   * - ``fethiye_lcf``
     - SIGNOFF PASS, 30 checks
     - +16.7 ps, +2.6 ps
     - passed

Release 1.4 is signed off at both levels, and both passed the release bars on the same layouts
(SIGNOFF PASS with ``--release``, 30 checks at ``lcf_lane`` and 31 at ``fethiye_lcf``, every
recorded figure within r31's). The partition's static drop is 0.91%
and 0.92% and the top's 1.44% and 1.42%. The hand-off views were not written again for 1.4.

Release 1.3
-----------

Release 1.3 mends three faults of the lane partition and states the rules of the documents that a
reader had to guess. The top's RTL is unchanged, and both levels are laid out again.

* Relock. A loss of lock now writes one break entry into the elastic buffer, with only bit 137 set,
  on the word after the last locked one. The gearbox pads the cut codeword while the lane searches
  and drops the break entry. Before, it found the cut only when the relock entry reached it, padded
  about 66 groups while the relocked lane wrote on, and slipped (lane run ``relock``: 7 slips, and
  the lock marker and the next flit came out incomplete).
* Lane reset in the core domain. The synchronizer's output, which falls at any moment of
  ``core_clk``, now feeds one flop, ``lane_flush``. The gearbox flushes from it, the read side's reset
  synchronizer takes it beside the core reset, and the read side's outputs into other logic are
  masked by it from the same edge. The lane bridge registers its synchronized lane reset once.
  ``make check-lane-reset`` traces the partition's RTL for any source that the lane reset clears
  asynchronously and that reaches more than one register, and ``make check-lane-reset-layout`` does
  the same on the routed partition's database. The partition gains about 15 registers.
* Hold timeout. ``near_full`` into the core domain is held to 250 ps and the read pointer back to the
  write side to 400 ps, so that a hold that times out frees an entry before the write side fills
  (Fethiye-LCF specification, Sizes and margins). At the general bounds a word could be lost after a
  timeout. ``make unit-timeout`` runs 300 timeouts at each end of the lane clock's range at the new
  bounds with 60 ps of skew added, and sees no slip.
* Documents. The specification and the interface now give rules that a reader had to guess: short
  egress beats, unnamed register bits, the range checks of ``marker_spacing`` and
  ``trace_length``, answers for other addresses, idle runs across a break, the lane-to-timestamp
  latency, the edges of the core reset's release, the ring node's and ring master's rules for
  answers, and the occupancy after a hold timeout.
* Layout. The ECO's sizing rounds also repair hold that the reroute leaves short, and the partition
  keeps a 2 ps hold margin for its timestamp and deskew inputs, whose window is about 15 ps. The
  router's last call keeps its wires. Both levels' test controls get their slew repaired.

Run r29 laid out both levels of release 1.3 and signed them off with ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - flat timing, scan shift and four-state simulations
   * - ``lcf_lane``
     - SIGNOFF PASS, 29 checks
     - +3.7 ps, +6.8 ps
     - passed
   * - ``fethiye_lcf``
     - SIGNOFF PASS, 30 checks
     - +18.5 ps, +7.1 ps
     - passed

Release 1.3 is signed off at both levels. Run r30 ran the release bars on the same layouts: SIGNOFF
PASS with ``--release`` at ``lcf_lane`` (30 checks) and ``fethiye_lcf`` (31 checks), every recorded
figure within r29's, with flat timing, the scan shift and the four-state runs passed again, ``make
handoff`` (all 18 views read back) and the partition's DRC on two more seeds. The partition's
static drop is 0.91% and 0.92% and the top's 1.45%
and 1.39%. Two of the top's layouts failed on the way, one on a short in a cluster of AND4 cells and
one on end-of-line markers at a partition's side pin, and the flow now places and routes around
both (run r29).

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, fixes one fault in the lane bridge's spacing crossing,
and makes the scan shift and four-state simulations part of every sign-off.

* Spare cells. Both levels carry groups of 18 spare cells for metal-only changes: 720 cells in the
  partition and 792 at the top, next to the register blocks, counters, deskew, flit and egress
  control, readers, crossbar and register ring (integration notes, Spare cells).
* Lane bridge. A resend of ``marker_spacing`` after a lane reset and a register write within seven
  core cycles could toggle the spacing twice before the lane took the first, and the lane could keep
  its reset spacing. A send now waits seven core cycles after the one before (Fethiye-LCF
  specification, RTL freeze). The partition gains four registers.
* Crossing assertions. Both benches assert one-bit steps of every Gray pointer, stable held data at
  every qualified crossing until the other side takes it, and the behaviour of each side while the
  other is in reset. Each assertion has a planted fault in ``make unit`` (run r25).
* Sign-off. ``make signoff`` runs the scan shift simulation of every chain and the four-state
  simulation on each level's final netlist, beside the sign-off command, and fails unless both pass.
  The sign-off configurations plant a fault in each of the project's own checks.
* Layout. The partition's M5 straps come every 2.7 um (static drop 0.91% and 0.92%, against 1.06%
  and 0.92% in 1.1), its pins keep 0.5 um from the clock pins, its ring pins stay on the south fifth
  of the side edges, its chains put the core domain between the lane and ring domains, and its ECO
  puts port buffers back. The top's ECO repairs hold to 8 ps where an end lies under it (run r26).

One ``make signoff`` with ``--record`` from a clean checkout of commit 893351a with an empty build
folder laid out both levels of release 1.2 (run r27):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - flat timing, scan shift and four-state simulations
   * - ``lcf_lane``
     - SIGNOFF PASS, 29 checks
     - passed
   * - ``fethiye_lcf``
     - SIGNOFF FAIL: 29 checks passed, faults failed
     - passed

The top's faults check failed on the project's configuration, not on the design: two of the planted
faults that release 1.2 added did not list the top's scan chain file among their needs, so the
sign-off command's copy of the project lacked it and both commands failed before their fault was
planted. Commit 99c6b93 lists the file. The top is signed off when its sign-off passes on the same
layout (run r28 in the run record). Until then release 1.2 is not signed off at the top, and no
commit is marked as its release. The partition passed the release bars on the same layout in the same
checkout (SIGNOFF PASS, 30 checks, the record within r27's figures). The top's faults check passed
alone on the same layout with the fixed configuration (3 of 3), and a whole run of the top's
sign-off is still to be done. Release 1.1 remains the last release signed off at both levels.

The partition's margins are +6.5 ps of setup and +8.8 ps of hold, the top's +19.1 ps and +7.7 ps
(+1.9 ps and +0.8 ps in 1.1). The partition's tree reaches its latest register 0.8 ps past the plan's
250 ps budget from its pin, while the specification's 650 ps and 120 ps hold (integration notes,
Clocks).

Release 1.1
-----------

Release 1.1 is the first signed-off hand-off of Fethiye-LCF. It closes the two sign-off misses that
release 1.0 left open at the top, both at their causes (run r21):

* Port skew of the egress registers. ``core_clk`` reached the root multiplexer of the top's registers
  through a tree shared with the partition pins, and the tree builder balanced the top's registers
  against the partitions' own insertion, so they arrived 50 ps after the egress registers. The
  multiplexer now has a buffer of its own at the pin, the top's tree is padded as a whole at its
  root, and the ECO sets the egress registers 8 ps before the top's routed mean.
* Static IR drop at the top. Rail ends in the bank channels lay up to 4.7 um from their M5 strap.
  Every M5 strap in a channel now has a copy 2.7 um to either side over the channel's rows.

Both levels were signed off by one ``make signoff`` with ``--record`` from a clean checkout with an
empty build folder (run r22):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - flat timing
   * - ``lcf_lane``
     - SIGNOFF PASS, 28 checks
     - passed at SS and FF in both modes
   * - ``fethiye_lcf``
     - SIGNOFF PASS, 29 checks
     - passed at SS and FF in both modes

The release was then judged under the release bars (run r24). A clean checkout of commit 454bb46
built both layouts from an empty build folder, byte for byte those of r22, and ``make signoff
SIGNOFF_ARGS=--release`` judged them, the top's run alone on the machine:

.. list-table::
   :header-rows: 1

   * - level
     - verdict under ``--release``
     - flat timing
   * - ``lcf_lane``
     - SIGNOFF PASS, 29 checks
     - passed at SS and FF in both modes
   * - ``fethiye_lcf``
     - SIGNOFF PASS, 30 checks
     - passed at SS and FF in both modes

Every figure of r24 equals r22's record: setup +3.9 ps and +1.9 ps, hold +9.8 ps and +0.8 ps, 79.4 mW
and 900.5 mW at TT. An earlier release run of the top (r23) had been spoiled by a partition run
started beside it, which emptied the partition's report folder that the top's power, ir and levels
checks read. The sign-off command takes ``--release`` and ``--record`` only in separate runs.

Nothing else changed: the RTL, benches, constraints and the partition's layout are those of release
1.0, and the partition's DEF and GDS come out byte for byte as before. The integration notes give
the clock, egress and Gray-bus figures of the 1.1 layouts (run r22).

Release 1.0
-----------

Release 1.0 is the first hand-off of Fethiye-LCF, the eight-lane capture front end: the RTL of both
levels, their testbenches, constraints and layout flow, and the routed partition (``lcf_lane``) and
top (``fethiye_lcf``) that the flow builds from them. The layouts, views and reports are not in the
repository; ``make signoff`` and ``make handoff`` build them from a clean checkout (README, Building
and testing).

Sign-off
~~~~~~~~

The release was judged by ``signoff run --release`` at each level on the layouts that a clean
checkout's ``make signoff`` built from an empty build folder (run r20).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - flat timing
   * - ``lcf_lane``
     - SIGNOFF PASS, 29 checks, the record met
     - passed at SS and FF in both modes
   * - ``fethiye_lcf``
     - SIGNOFF FAIL: 28 checks pass, record met; clocks (port skew) and ir (listed) fail under the release bars
     - passed at SS and FF in both modes

The partition is signed off. The top is not: two checks fail under the release bars, the port skew of the egress registers and the static IR drop on VDD at one spot, and every other check passes.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - cause and next step
   * - static IR drop on VDD at the top
     - 2.02% (14.1 mV) at 7 of 521,069 rail points, all at the top end of pair 3's bank channel
       (390, 345 um); VSS 1.66%
     - 1.8%
     - Clock buffers at the channel's end draw their current through the 18 nm rails from M5 straps
       5.4 um apart. M5 at 2.7 um met the limit on an earlier layout, but the ECO's routing with it
       did not close at the crossbar's channel mouths. Next: denser M5 over the bank row alone, or
       the clock buffers at the channel ends spread as the leaf buffers were.
   * - port skew of the egress registers (sign-off clocks)
     - 47 to 54 ps from the mean clock arrival of the top's registers (604.8 ps at SS)
     - 33.9 ps
     - The egress window of 550 +/- 25 ps is met (543.8 to 555.7 ps), so both hold only with the
       top's mean under about 590 ps. ``core_clk`` reaches the root multiplexers at the die's centre
       through 176 ps of buffers. Next: the multiplexers at the pin and the padding at the tree's
       common root.

What 1.0 contains
~~~~~~~~~~~~~~~~~

* RTL of the partition and the top, frozen at commit d33c874 with the later changes listed in the
  specification's RTL freeze section.
* Self-checking testbenches at both levels, unit benches (``make unit``), equivalence proofs of six
  mutant survivors (``make formal``), and the reset and workload runs named in the specification's
  test plan. Benches, coverage and mutants pass at both levels.
* Constraints of both levels in the functional and shift modes, with the exceptions table in the
  integration notes.
* The layout flow of both levels (``flow/``), with the scripted ECO stage, the partition's timing
  views per corner that carry the shift mode's scan clock arcs, and ``make handoff``, which writes
  and reads back every view of both levels.
* The integration notes, with the clock, egress-window and Gray-bus reports of the release layouts.

Figures
~~~~~~~

The figures of the release layouts are in the README's table of targets, each with its run.
