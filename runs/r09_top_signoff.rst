r09 and r10: the top's sign-off
===============================

r09 judged the routed top with ``make signoff LEVEL=fethiye_lcf THREADS=3 SIGNOFF_ARGS=--record``:
the layout built by the make flow at commit 10e8749 (r07's second row, on the signed-off partition of
r08), with the sign-off configuration of commit 45f9a11. Every check but DRC had finished after
2 hours 16 minutes. DRC had done 192 of its windows when the run was stopped, so the run wrote no
verdict and no line of ``signoff.csv``. r10 judged the layout of commit e58f74c, whose ECO stage
mends two of r09's misses, with ``signoff run --only electrical,slack,gatesim,ir,clocks``; its
clocks check had not finished either. The lines are in ``reports/r09_fethiye_lcf_signoff.txt`` and
``reports/r10_fethiye_lcf_signoff.txt``. Every miss of the present layout is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10
   * - size, structure, design, equiv, placement, coverage, bench, grid, crossings, rtl, power,
       parasitics, corners, macros, lvs, routing, mutants, exceptions, sdc
     - pass
     - not run
   * - slack (both modes, SS, TT, FF)
     - pass, 48 of 48
     - pass, 48 of 48
   * - electrical
     - slew: 17 pins up to 407 ps on the test_mode tree; 1,039 ports without a buffer
       (egress_tready and the ports wired to partition pins)
     - slew: 3 pins up to 349.8 ps; 1,038 ports wired to partition pins without a top buffer
   * - gatesim
     - fails in all 10 runs at 0 ns (solver assertion in the partitions' RTL)
     - the same, after commit e2eeaf9
   * - ir
     - 4.08% VDD, 3.81% VSS (limit 1.8%)
     - 3.97% VDD, 3.77% VSS
   * - clocks
     - port registers up to 64.9 ps from the mean at SS (limit 33.9 ps)
     - not finished
   * - constrained
     - 32 scan_out endpoints unconstrained in the shift mode
     - not run
   * - drc
     - not finished
     - not run

What the misses come from
  * Slew. scan_en and test_mode are held by case analysis in both modes, so no repair saw their
    trees. The ECO stage now frees both for one repair at the top, which left 3 pins.
  * Port buffers. Timing repair had taken out the buffer of egress_tready. The ECO stage puts such
    buffers back and keeps them, and egress_tready's path then has +13.5 ps. The 1,038 ports left
    are wired straight to partition pins, where the partition's own port buffer sits right behind
    the pin. The south margin under the partitions has no rows for a buffer at the top.
  * Gate-level runs. The top's runs start the partitions' RTL from random and all-ones register
    values, and its assertions fire at the first clock edge, before any reset has reached them. The
    partition's own reset starts random too, so gating the solver's check on it (commit e2eeaf9) did
    not cure it. The partition's own gate-level runs pass (r08).
  * IR drop. 0.90 W on 0.339 mm2. The drop is worst in the rows just above the bank row. A trial
    with M8 and M9 straps of 2 um at twice the density (no commit) gave 3.43% and 3.48%, so the
    mesh is not the main resistance, and the cure lies in the grid below it, over and around the
    banks.
  * Clocks. The egress registers run up to 615 ps against a mean of 550 ps of the top's port
    registers, because the egress leaves are held to their own target after the floor.
  * Constrained. The partition's timing views are written in the functional mode, so they have no
    arc to the chains' scan_out pins, which the top then leaves unconstrained in the shift mode.

Figures of the top (r09, r10)
  * Setup slack +4.5 ps, hold slack +5.7 ps (final reports of the flow at e58f74c), slack check
    passed in both runs.
  * egress_tready to the select copies +13.5 ps, egress outputs +70 ps or more.
  * Top registers 516 to 607 ps, partition clock pins 305 to 324 ps, partition flops 222 to 242 ps
    behind their pin, so every flop of both levels lies between 516 and 607 ps, 91 ps apart (flow's
    insertion report at r07's second row and r08's flat timing; no flat timing of the routed top was
    run).
