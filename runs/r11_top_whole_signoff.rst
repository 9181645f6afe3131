r11 to r14: the top's whole sign-off, the scan clock and the partition again
============================================================================

r11 is the first whole sign-off of the top that ran to its verdict. It judged the layout of r10
(commit e58f74c, rebuilt unchanged at d54e82a) with ``make signoff LEVEL=fethiye_lcf THREADS=10
SIGNOFF_ARGS=--record`` from the configuration of commit d54e82a, which arms the partition's
assertions only after a reset and so clears the gate-level failures of r09 and r10. Flat timing of
the same layout then showed that the scan clock reached the partitions through a chain of repair
buffers. The flow was changed (commits 2385491 and fc3c3ff), the top rebuilt, and r12 judged the
new layout. r13 is the partition's whole sign-off on the present RTL, which the top's levels check
needs.

r11
---

The run took 89 minutes and ended in SIGNOFF FAIL: 24 checks passed, levels failed, and ir, clocks,
electrical and constrained were open on the rows of ``signoff/pending``. DRC passed on 692 of the die's
3,458 windows, and the routing check passed. The levels check found no run of the partition on its
GDS, because the command looks for it under ``build/signoff`` unless the macro names its report. The
top's configuration now names it (commit ffd4657). The lines are in
``reports/r11_fethiye_lcf_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - r11
   * - lock, size, structure, design, placement, bench, equiv, grid, crossings, coverage, gatesim,
       rtl, macros, mutants, power, parasitics, slack, corners, lvs, drc, exceptions, sdc, routing,
       goals
     - pass (gatesim 10 of 10)
   * - electrical
     - slew on 3 pins up to 349.8 ps (scan inputs' nets), 1,038 ports wired to partition pins
   * - ir
     - 3.97% VDD, 3.77% VSS (limit 1.8%)
   * - clocks
     - port registers up to 64.9 ps from their mean at SS (limit 33.9 ps)
   * - constrained
     - 32 scan_out ports unconstrained in the shift mode
   * - levels
     - no run of the partition found on its GDS

Setup slack was +8.5 ps and hold slack +7.4 ps in the command's own figures.

A run of the ir check alone on r11's layout tried another model of the bumps: each rail's bumps
staggered by 20 um against the other's, and each fed over a 16 um pad (16 points along its strap)
in place of one point. It gave 2.83% on VDD and 3.32% on VSS, so the model of the feed is not what
keeps the drop over 1.8%, and it was not kept.

The scan clock
--------------

Flat timing of r11's layout in the shift mode put the partitions' registers 377 to 1,178 ps after
the scan clock pin at SS, against 811 to 902 ps at the top. The scan clock had passed from partition
to partition through a chain of up to 22 buffers. The partition's timing view is written in the
functional mode, which holds scan_clk low, so its pin came out as a plain input. Timing-driven
placement then buffered the net as data, and the tree builder saw no clock sink at the partitions.
Cross-level paths missed hold in the shift mode by up to 318 ps.

Three changes in the flow cure it. The view marks scan_clk as a clock pin. Placement holds the net
from the port buffer to the partitions, so that the tree builder reaches each partition pin. The tree
step then measures both sides in the shift mode at SS. The top's registers take the scan clock through
the root muxes and the core_clk tree, 686 ps at first, while the partitions' registers would have
seen it at 803 ps, so delay buffers went ahead of the muxes' scan inputs until the top came to 800
ps. Each partition pin was then held to 515 ps, the top's mean less the partition's 285 ps of own
scan latency. Every net from the root to a partition pin is kept from later repairs, which run in
the functional mode, where scan_clk is a constant.

The same rebuild moved the ECO stage's test-control repair onto the top's scan inputs, which are
held low in the functional mode and had kept r11's 3 slew misses. In r12 that left no miss on those
nets, but 14 pins on the scan_en tree came out up to 12 ps over the limit instead.

Flat timing read the constraints with ideal clocks, so its port budgets counted from the pin. With
the scan clock 750 ps into the partitions, the shift mode's scan inputs then showed hold misses of up
to 708 ps that the flow's own timing did not have. The script now reads the constraints on the built
tree and the extracted wires, as the flow does (commit abfda35).

.. list-table::
   :header-rows: 1

   * - flat timing, shift mode, SS
     - r11's layout
     - r12's layout
   * - scan clock at the top's registers
     - 811 to 902 ps
     - 713 to 811 ps
   * - scan clock at the partitions' registers
     - 369 to 1,193 ps
     - 728 to 780 ps
   * - timestamp and trace paths across the boundary, hold
     - -318 ps worst (6 of 16 missed)
     - +79.8 ps worst
   * - scan inputs into the partitions' chains, hold
     - -450 ps worst, read from the pin
     - -11.5 ps at scan_in[31] into u_lane_7, read from the mean arrival

r13
---

The partition's layout is that of r08, rebuilt unchanged by the present flow (the GDS is
byte-identical), and its RTL now holds the assertion changes of e2eeaf9 and d54e82a. ``make signoff
LEVEL=lcf_lane THREADS=6 SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 28 checks, lock included,
and the same figures as r08: setup +3.9 ps, hold +9.8 ps, 79.4 mW. Flat timing of the partition
passed in all four sessions. The lines are in ``reports/r13_lcf_lane_signoff.txt``.

r12
---

r12 judged the rebuilt top with ``make signoff LEVEL=fethiye_lcf THREADS=12 SIGNOFF_ARGS=--record``
from commit abfda35, whose flow builds exactly this layout (CI's clean build of 64e6fbb gave the same
DEF). A first attempt, beside r13, flat timing and an equivalence run, lost its main process to the
kernel's out-of-memory killer at 27 GB during the power check, and was run again alone. The run took
88 minutes and ended in SIGNOFF FAIL: 25 checks passed, levels among them, clocks failed, and ir,
electrical and constrained were open on listed rows. Clocks failed on two items that the pending file
did not match at the time: clock-pin slew at TT, new in this layout, and the port-skew row at FF,
which now passes. The pending file has been brought up to date. The flat-timing step of that make call was stopped
to free memory for the next run; flat timing of the same layout comes from ``make flat-timing`` at
commit abfda35. The lines are in
``reports/r12_fethiye_lcf_signoff.txt``, and flat timing of the slow corner in
``reports/r12_fethiye_lcf_flat_ss_func.txt`` and ``reports/r12_fethiye_lcf_flat_ss_shift.txt``.

.. list-table::
   :header-rows: 1

   * - check or figure
     - r11
     - r12
   * - setup, hold slack (command's figures)
     - +8.5 ps, +7.4 ps
     - +1.1 ps, +5.3 ps
   * - gatesim, drc, routing, lvs
     - pass
     - pass
   * - levels
     - fail, no partition run found
     - pass, on r13
   * - slew (electrical)
     - 3 pins up to 349.8 ps, scan inputs
     - 14 pins up to 331.8 ps, scan_en tree
   * - clock-pin slew at TT (clocks)
     - met
     - 85.6 ps on 1,068 pins (limit 60 ps)
   * - port skew at SS, TT, FF (clocks)
     - 64.9, 47.1, 37.0 ps
     - 64.2, 42.5 ps, met at FF (limit 33.9 ps)
   * - static IR drop, VDD and VSS
     - 3.97%, 3.77%
     - 5.08%, 5.02%
   * - power
     - 266 mW, partitions not counted
     - 901 mW, partitions at their own run's 79.4 mW
   * - constrained
     - 32 scan_out ports in the shift mode
     - the same

Flat timing of r12's layout with the corrected script passed at FF in the functional mode, and failed
on one item in each other session. At SS in the functional mode every register of both levels lay
between 495.0 and 592.7 ps, 97.7 ps apart, but the egress registers spread from 528.2 to 592.7 ps
about a mean of 550.8 ps, outside 550 ps +/- 25 ps. In the shift mode every cross-level path passed
hold by 79.8 ps or more, and only scan_in[31] into u_lane_7's chain missed hold, by 11.5 ps at SS
and 13.9 ps at FF. The SLVT share was 5.9% at the top and 3.3% in the partition.

What is left
  * The drop rose from r11 to r12 with the rows above the bank row, now at clock, hold and macro
    clock buffers. Its cure is a denser M5 to M7 grid over and around the banks, not yet tried.
  * The egress leaves need a tighter spread as well as their target: their means end up to one delay
    buffer apart, and each leaf adds its own skew.
  * The TT clock slew and the scan_en slew came with the rebuilt tree and ECO. Neither shows in the
    flow's own final reports, which have no TT scene and hold scan_en constant in both modes.
  * The scan input hold at u_lane_7 needs the top's shift-mode hold repair to see the partition's
    chains, which the functional-mode view hides.

r14
---

r14 ran the whole sign-off again on r12's layout, with ``signoff run -j 12 signoff/fethiye_lcf.toml
--record`` from commit 276227c, whose pending file lists every miss of this layout. It took 83
minutes and ended in SIGNOFF OPEN: 25 checks passed, none failed, and ir, clocks, electrical and
constrained were open on their listed rows, with the same figures as r12 (``signoff.csv`` unchanged).
The lines are in ``reports/r14_fethiye_lcf_signoff.txt``.

