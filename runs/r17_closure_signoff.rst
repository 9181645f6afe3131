r17 and r18: whole sign-off of the closure layout, and the denser M5 grid
=========================================================================

r17 is the whole sign-off of both levels on the layout that the closure flow builds. The partition
was rebuilt from the per-level flow files and came out byte for byte as r13's layout, GDS included.
Its whole run (``signoff run signoff/lcf_lane.toml --record`` at commit 4431379, with the 25.0 ns
workload run and the new reset runs in its bench) ended in SIGNOFF PASS with 28 checks and the same
figures as r13. The top was built by the flow of commit 5d344ab (the tap held to 550 ps, the ECO's
sizing round) and judged at commit a728e03 with ``--record``. Its lines are in
``reports/r17_fethiye_lcf_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - r17
     - r14 (r12's layout)
   * - verdict
     - SIGNOFF FAIL: 25 checks pass; slack, clocks and electrical fail, ir open on its listed rows
     - SIGNOFF OPEN, 25 passed
   * - ir
     - 3.96% VDD, 3.36% VSS (listed), worst at clkbuf_leaf_452 (726.57, 260.01), the end of a bank
       channel
     - 5.08% VDD, 5.02% VSS
   * - electrical
     - scan_en tree and every other slew met; 4 egress outputs without a port buffer (failed)
     - 14 scan_en pins up to 331.8 ps; 1,036 ports without a top buffer
   * - slack
     - hold -4.0 ps in the shift mode at FF, ``scan_in[25]`` into ``u_lane_6`` (failed); every other
       item met
     - met
   * - clocks
     - port skew met at every corner; clock-pin slew at TT up to 82.3 ps on 420 of 24,033 pins,
       worst at ``u_pair_6.read_data[123]`` (failed)
     - port skew 64.2 ps at SS; clock-pin slew 85.6 ps at TT
   * - constrained
     - passed: every chain end timed in the shift mode
     - 32 scan_out ports unconstrained in the shift mode
   * - bench
     - 19 of 19, ``eb_max_occupancy`` 28 at 25.0 ns, ``lost_flits`` 0
     - 23.5 ns, 26 words
   * - mutants
     - passed, with a new survivor in ``lcf_reg_bridge`` (ring acknowledge condition stuck at 1)
     - passed

Flat timing of r17's layout (``make flat-timing``) passed at SS in the shift mode, every cross-level
hold included, and failed at SS in the functional mode on the egress window alone: the egress
registers lie at 584.6 to 599.3 ps (14.7 ps apart) against 525 to 575 ps. The top's other registers
lie at 567.9 to 632.0 ps and the partitions' at 596.6 to 630.0 ps, 64.1 ps apart across levels.
The tap's own tree gives 567 to 581 ps on estimated wires without any delay ahead of the tap, about
15 ps more once routed, so the tap needs a faster tree (fewer levels or a stronger trunk), not a
lower target.

The clock-pin slew at TT fell from 1,068 pins to 420 with the leaf buffers kept inside the channels,
but a leaf buffer at one end of a channel still drives registers spread along its 84 um, so the tree
builder's clusters need a smaller diameter there (``-sink_clustering_max_diameter``).

The other failed items are small, and each has its cause. The ECO's repairs remapped four egress port
buffers into the gates before them. Commit da1c506 takes remapping out of the sizing round, but r18
lost 28 port buffers, so the first round's repairs remap them too: the port buffers must be put back
after the last repair, not before the first. The shift mode's hold at the partitions' scan inputs is
repaired to a margin just under zero on the ECO's own extraction, and sign-off read 4 ps less at FF;
that repair needs a margin of its own for the shift mode. Flat timing at FF in the shift mode also
fails on the timestamp paths into six partitions (hold -16.5 to -28.4 ps), which the partition's
views do not carry in the shift mode, because the scan flops' D pins are checked whatever scan_en
holds.

r18: M5 straps at 2.7 um
------------------------

The IR map of r16 and r17 showed the drop under 10 mV over most of the die and up to 27 mV at the
ends of the bank channels, where a dozen leaf clock buffers stand within a few microns. Their current
reaches M5 through the 18 nm rails, up to 2.7 um from a strap. The grid of r16's routed layout was
rebuilt with M5 straps at 2.7 um (the routing left as it was) and the command's ir check gave 1.34% on
VDD and 1.39% on VSS. Commit da1c506 made that the top's grid, and the top was rebuilt from its power
stage (r18):

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (M5 at 2.7 um)
     - r17 (M5 at 5.4 um)
   * - static IR drop, sign-off ir
     - 1.59% VDD
     - 3.96% VDD, 3.36% VSS
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - setup after the ECO, flow timer
     - -6.1 ps (one egress output)
     - +4.8 ps
   * - hold after the ECO, flow timer
     - +1.1 ps
     - +4.4 ps
   * - ports that meet logic with no buffer, sign-off electrical
     - 28 (failed)
     - 4 (failed)
   * - hold, sign-off slack
     - -6.6 ps in the shift mode at FF, ``scan_in[31]`` into ``u_lane_7`` (failed); setup met at every
       corner
     - -4.0 ps in the shift mode at FF

r18's layout was judged with the ir check (VDD only, the run was stopped after it) and with ``--only
electrical,slack``, not with a whole run. Sign-off met setup at every corner, but the flow's own
-6.1 ps at an egress output fails ``make check-layout``, so commit b8129fd took the M5 grid and the
sizing change back until they close, and the flow builds r17's layout again.
