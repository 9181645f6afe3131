r07: the top routed clean, and an ECO stage at both levels
==========================================================

These runs took the top through detailed routing with no router violation for the first time, and
added a scripted ECO stage on the routed database of each level. Each run is the make flow at the
state named, from a build folder whose partition came from the same state, with SS and FF corners,
both modes, 5% OCV and the specification's uncertainties. Figures after routing are on extracted
wires.

Top
---

.. list-table::
   :header-rows: 1

   * - state
     - change
     - router
     - SS setup core_clk
     - FF hold func / shift
     - top registers SS
     - partition pins SS
   * - d437169
     - second stage of the crossbar fenced under each pair, partition pins notched, tree floor 535 ps
     - 0 violations after 6 minutes (5 overfull edges in global routing)
     - -9.4 (TNS -42)
     - +1.0 / +1.2
     - 483 to 547
     - 289 to 298
   * - e5d7b22 with the ECO stage of ff858a7
     - partition with its ECO stage, tree targets 570 and 555 ps, ECO stage at the top
     - 0 violations, then 59 nets routed again in the ECO
     - -86.4 before the ECO, +4.5 after
     - +8.5 / +8.5
     - 516 to 607 (91 skew)
     - 305 to 324

What decided each step
  * The last route of r04 left 16,064 violations. 4,000 of them lay at the mouths of the pair
    channels, where the AND-OR of each pair's second crossbar stage read 1,024 nets through an 11 um
    gap. Fenced in the crossbar strip under its channel (64 x 12 um, 674 cells a pair), the second
    stage sends only its 128 registered bits and two flags into the channel.
  * 2,064 shorts and most end-of-line faults at the partitions' south and north edges came from the
    abstract's blockage, which lay flush against every edge pin. Each signal pin now has a notch the
    pin's width and 0.15 um deeper than the pin (381 notches), and no violation was left there.
  * With the floor at 535 ps the routed tree came out about 25 ps faster than its estimate on M5,
    with the egress registers at 508 to 547 ps against the plan's 550 ps. The targets now stand
    20 ps higher (570 ps egress, 555 ps floor).
  * On extracted wires the top missed setup by 86.4 ps (bank address pins and egress data), against
    -48.5 ps at global routing. The ECO stage repairs on the extracted wires and routes only the
    touched nets again.
  * The ECO stage's first version padded hold on 8,444 endpoints that met it, because the repair pads
    every narrow endpoint under any positive margin, and put hold buffers on the rx ports. Those nets
    run 1 um through the south margin, which has no rows, so their buffers landed far away and the
    reroute left 1,040 opens and 1,089 violations in all. Extraction then refused the layout. Hold is
    now repaired only where it fails, and ports wired straight to partition pins are kept as routed.

Partition
---------

.. list-table::
   :header-rows: 1

   * - state
     - change
     - SS setup core_clk
     - FF shift hold
     - slew over 320 ps (sign-off, SS)
   * - d437169
     - routed, no ECO stage
     - -1.3
     - -5.9
     - not run
   * - 32c8086
     - ECO stage, setup margin 2 ps
     - -2.9
     - +9.4
     - not run
   * - 32c8086, margin 10 ps
     - setup margin 10 ps
     - -0.1
     - +9.9
     - 19 pins, worst 357 ps
   * - 76d598f, 4d6c306
     - hold buffers on failing setup paths taken out; scan enable trees repaired
     - +1.0
     - +9.9
     - none

What decided each step
  * The setup repair on extracted wires stopped at +1.7 ps with any margin, and the reroute lost
    up to 4.6 ps. The paths left were the timestamp inputs, with four hold buffers from the routing
    stage's 15 ps hold margin in a window of about 155 ps. Taking those 13 buffers out and repairing
    hold again to 5 ps gave +1.0 ps.
  * The 19 pins over the slew limit were the scan-mux inputs on the inverted scan enable, driven by one
    INVx1. scan_en is held by case analysis in both modes, so no repair saw its slew. The ECO stage
    repairs it with scan_en free for one repair_design, which upsized that driver.
  * ``signoff run --only slack,electrical`` on that partition passed both checks (setup +3.9 ps, hold
    +9.8 ps), and the pending rows of the partition were taken out.
