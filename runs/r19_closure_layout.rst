r19: closure of the top's layout
================================

r17 left the top with four failed or open classes (clock-pin slew at TT, four egress outputs
without a port buffer, one shift-mode hold at FF, the static IR drop) and flat timing with two
misses (the egress window, the timestamp holds at FF in the shift mode). r19 is the set of layout
runs that took each to its cause, at commits e800c3e to 5e87a9a. Each idea was judged on the stage
that it changes, with the sign-off command's one check that it concerns; the whole run is r20.

Causes and fixes
----------------

Clock-pin slew and the IR drop
  Both came from where the leaf buffers stood. A leaf buffer legalized inside a bank channel landed
  at the channel's end and drove its registers along the 84 um channel. On r17's tree, placing each
  such buffer at the middle of its registers' bounding box took the worst estimated slew at TT from
  135 ps to 89 ps (2,980 pins over 50 ps before, 56 after). The same buffers at the channel ends had
  made the worst IR drop (27 mV through the 18 nm rails, r16 and r17). With them spread along the
  channels, the top's grid with M5 straps at 5.4 um dropped 1.79% on VDD and 1.66% on VSS, worst at a
  clock buffer at the top end of pair 3's channel (``clkbuf_7_11``, 393.2, 344.3 um), against 1.8%.
  The remaining slew misses, 53 pins on two leaves at up to 63.4 ps on the flow's own extraction,
  drive registers on both sides of a bank. Such a leaf is now split at its widest gap of over 8 um
  into two copies of its buffer, and every leaf buffer, inside a fence or not, goes to the middle of
  its registers. On r17's tree this left no clock pin over 55 ps on estimated wires.

M5 at 2.7 um
  Built with M5 straps at 2.7 um, the layout routed (5 markers after the router), but the ECO's
  reroute of 3,253 nets did not converge: the router swung between 380 and 1,061 markers at the
  crossbar's channel mouths (about y = 245 um) over three calls. With the leaf buffers spread the
  drop meets 1.8% at 5.4 um, so the flow keeps 5.4 um.

Port buffers
  The ECO put missing port buffers back before its repairs and kept only those that it had put back,
  so setup repair merged four placement buffers into their gates. Every port's buffer is now kept,
  whatever its name, and the check runs again after the sizing round: 2,311 kept, none put back.
  Sign-off's electrical check passes (13 of 13).

Shift mode at the partitions
  The partition's merged view held only the scan ports' scan_clk arcs, so the top timed the other
  partition inputs in the shift mode against ``core_clk``, which reaches the partition's registers
  about 300 ps before scan_clk does. The merged view now carries every scan_clk arc of the shift view.
  Read with it, the top's timer shows the flat run's -28.4 ps at ``u_lane_1/timestamp[26]`` (FF,
  shift) exactly, and -62 to -65 ps of removal at the partitions' ``rx_rst_n`` that the old view
  hid. The repair after the tree sees them and pads them. In the ECO, partition pins that meet hold
  by under 15 ps in either mode get a delay buffer (none needed on r19's layout). A first try of
  this padding searched the present mode's paths only; ``find_timing_paths`` needs ``-scenes`` for
  the shift mode.

Shift-mode hold repair and functional setup
  With the shift scenes alone loaded, the hold repair after the tree padded the egress select
  registers' paths and left the egress outputs 118 ps short of setup (TNS -6.6 ns). The top's repair
  now keeps the functional scenes loaded, which gave +5.3 ps of setup after the tree.

Hold buffers on failing setup paths
  The ECO took hold buffers out of the hundred worst setup paths only, and 1,018 egress outputs
  stayed up to 21.4 ps short behind their hold buffers. Taken out of every failing endpoint's worst
  path (4,135 buffers), hold repaired again and the outputs met (+1.7 ps in the flow's timer).

Hold margin in the ECO
  Repaired to -0.1 ps, one egress output read -0.3 ps at FF in the final report, which make
  check-layout fails. The top's ECO now repairs the ends under 3 ps to 3 ps and pads no other end
  (the layout engine's option in its hook). The partition keeps its repair as built, and its ECO
  gives r17's DEF byte for byte.

Egress window
  The tap's tree is padded on estimated wires and came out 22 ps later routed in r17. The ECO now
  measures the egress registers on its extraction and moves delay buffers ahead of the tap until the
  mean lies within 12 ps of 550 ps. On r19's layout the mean came to 559.9 ps, so none moved.

Results
-------

The layout of commit e800c3e with the ECO of commit 3272e38, judged with ``signoff run --only
slack,clocks,electrical`` and ``--only ir`` (on the same layout before its last ECO), and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r17
   * - static IR drop, sign-off ir
     - 1.79% VDD, 1.66% VSS (passed)
     - 3.96% VDD, 3.36% VSS
   * - port buffers, sign-off electrical
     - 13 of 13 passed
     - 4 egress outputs without a buffer
   * - slack, sign-off
     - 48 of 48 passed, shift mode at FF included
     - hold -4.0 ps, shift mode at FF
   * - clock-pin slew at TT, the flow's extraction
     - 53 pins over 60 ps, 63.4 ps at most, on two leaves across a bank
     - 459 pins, 81.1 ps at most
   * - egress registers, flat timing at SS
     - 555.7 to 565.1 ps (passed)
     - 584.6 to 599.3 ps
   * - timestamp hold at FF, shift mode, flat timing
     - passed
     - -16.5 to -28.4 ps
   * - registers of both levels at SS, flat timing
     - 555.7 to 642.5 ps, 86.8 ps across levels
     - 567.9 to 632.0 ps, 64.1 ps
   * - setup, hold after the ECO, flow timer
     - +1.7 ps, +4.8 ps
     - +4.8 ps, +4.4 ps

Sign-off's clocks check was stopped before its TT slew items ended, so the TT slew above is the
flow's own extraction. The split leaves and the moved buffers outside the fences were judged on r17's
tree with estimated wires only, before the whole run r20.

r20: the release run
====================

A clean checkout of commit 37fbbf4 with an empty build folder (``build`` a link to an empty folder)
ran ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS="--record --release"``. It built the
partition byte for byte as r13 and r17 built it, and ran the top's layout while the partition's
sign-off ran. The sign-off command refused the two options together ("CI and releases compare
figures with the record; write it in a run of your own"), so neither level was judged in that call,
and the top's ECO stopped at its extraction on a short that the routing had left (2 layout faults).
Two flow changes followed, each committed and pulled into the same checkout, and ``make`` redid the
stages whose inputs they changed:

* 3747df8: the routing stage calls the router again, with the wires at its markers cleared, while
  markers remain (3 markers after the first call, none after the second);
* 08cbd91: the ECO's sizing round may size the port buffers; the egress_tready path had ended 9.8 ps
  short behind its BUFx4 port buffer at RVT, and the flow then ended at +7.7 ps.

The partition's stages gave the same files again, so its layout is the one that the clean checkout
built. The recorded figures were then renewed for the top with ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, and each level was judged with
``make signoff-level LEVEL=... SIGNOFF_ARGS=--release``, the partition at commit 3747df8 and the
top at commit 2306147, which lists the top's VDD drop as pending.

Their lines are in ``reports/r20_lcf_lane_signoff.txt`` and ``reports/r20_fethiye_lcf_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - lcf_lane
     - fethiye_lcf
   * - verdict with the release bars
     - SIGNOFF PASS, 29 checks, record met
     - SIGNOFF FAIL: 28 checks pass, record met; clocks (port skew) and ir (listed) fail under the release bars
   * - setup, hold (sign-off slack)
     - +3.9 ps, +9.8 ps
     - +11.3 ps, +5.7 ps, both modes, every corner
   * - clocks
     - passed
     - clock-pin slew at TT met at every pin (420 pins over in r17); port skew failed: the egress
       registers lie 53.6 ps (SS), 47.8 ps (TT) and 47.3 ps (FF) from the mean arrival of the top's
       registers, 604.8 ps at SS
   * - electrical, port buffers
     - passed
     - passed, every port buffered
   * - static IR drop
     - passed
     - 2.02% VDD (listed, failed under the release bars), 1.66% VSS
   * - flat timing, SS and FF, both modes
     - passed
     - passed; egress registers 543.8 to 555.7 ps, every register of both levels 543.8 to 644.2 ps,
       100.3 ps apart
   * - power at TT, cells
     - 79.4 mW, 74,875
     - 898.5 mW, 79,212 of its own
   * - time
     - 23 minutes (6 jobs)
     - 74 minutes (8 jobs); the first top call was stopped at 10 minutes by the kernel's out-of-memory
       killer while a recording run and the hand-off shared the machine, and was started again

The port skew is new in r20: the ECO held the egress registers to 550 ps on its own extraction,
while the rest of the top's tree came out at a mean of 604.8 ps. In r17 the egress registers lay
after the window and within the port skew bar. Both hold together only with the top's mean under
about 590 ps, which the tree's 176 ps from the ``core_clk`` pin to its root multiplexers at the
die's centre prevents. The IR miss is 7 rail points at the top end of pair 3's bank channel.

``make handoff`` ran on the same layouts: every view of both levels was written and read back (READ
BACK PASS), and its flat-timing reports, rerun for the sessions that the out-of-memory stop cut
short, are the source of the excerpts in ``reports/handoff_*.txt``.

