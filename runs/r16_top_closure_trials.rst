r16: trial builds of the top's closure flow
===========================================

The top's sign-off misses of r12 were diagnosed on r12's layout and the fixes went into one flow
(commit 88f7019), tried in three builds of the top at ``THREADS=8`` on the partition of r13. Each
build was judged at the stage that it changed, and the lessons went into the next.

Diagnosis on r12's layout
-------------------------

* Clock-pin slew at TT (1,068 pins up to 85.6 ps). The read registers of each pair sit in the fenced
  channel between its banks, and their leaf buffers stood at the channel's ends (y = 256 and 340.5
  um), driving 37 to 49 registers over nets up to 60 um long. The tree builder had placed them among
  their registers, and legalization moved them out, because cells that the tree builder and the
  repairs add join no fence.
* Static IR drop (5.08%). The worst points are clusters of leaf clock buffers, macro clock buffers
  and hold buffers at the same channel ends: 14 BUFx12f and BUFx24 leaf buffers within 6 um of
  (728, 341) draw 0.66 mW there. Away from them the drop was 15 to 26 mV (2.1 to 3.7%) over the whole
  die, with one feed point for each rail in every 40 um square on 1.6 um M9 straps.
* Egress window (528 to 593 ps) and port skew (64.2 ps at SS). After one common tree each of the 143
  egress leaf nets was padded to the target on its own, one delay buffer at a time, which leaves a
  buffer's delay of spread on top of the tree's.

Builds
------

top1 (first try). Every buffer whose loads all lay in one fence joined it before each legalization.
The tree builder took the egress tap, inserted ahead of the tree, for a buffer of its own to replace
(the tap vanished) and copied it. After the tree, setup was at -162.8 ps (TNS -48,865 ps): the
crossbar's repeater chains had been pulled into their fences one call after another, and a BUFx2
drove 53 fF over 340 ps. The build was stopped at routing.

top3. Only buffers that drive registers alone join a fence. The tap stays off the clock until the
tree stands, then the tree builder builds the tap's own tree (``-clk_nets``, no copies of the tap):
the egress registers came to 590.0 to 604.3 ps on estimated wires for a target of 590 ps, against
the top's other registers at about 620 ps. M8 and M9 straps of 2 um with 0.5 um between the rails
broke the wide-wire spacing of 1 um (510 router markers, all on M8 and M9). After the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - top3
     - r12
   * - setup after the ECO, flow timer
     - -11.3 ps (egress outputs, 387 endpoints at -12.6 ps at most in the final report)
     - +1.1 ps
   * - hold after the ECO, flow timer
     - +4.2 ps
     - +5.3 ps
   * - router markers
     - 510 (M8 and M9 spacing)
     - 0
   * - ``egress_tready`` to the select registers
     - +53.3 ps
     - +18.2 ps
   * - egress registers, flat timing SS
     - 604.9 to 619.1 ps (14.2 ps apart)
     - 528.2 to 592.7 ps
   * - top registers, flat timing SS
     - 568.8 to 631.2 ps, mean 594.7 ps
     - 495.0 to 592.7 ps
   * - partitions' registers, flat timing SS
     - 596.5 to 627.7 ps
     -
   * - shift mode, flat timing SS
     - pass (``scan_in`` hold into every partition met)
     - ``scan_in[31]`` into u_lane_7 at -11.5 ps

The tap's tree came out about 15 ps later routed than on estimated wires, where the common tree of
r12 came out 20 to 25 ps earlier, so the egress registers missed the window of 525 to 575 ps on the
late side. The egress outputs, whose budget counts from the mean of all the top's registers, missed
by up to 12.6 ps because the egress registers lay 14 ps after that mean.

The partition rebuilt from the same scripts (with the fence step, which finds no fence there) gave
the same layout, and its whole sign-off passed on it (28 checks).
