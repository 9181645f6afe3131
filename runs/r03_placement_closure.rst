r03: placement closure at the 8-wide marker search
=================================================

These runs took both levels from the first placement (r02) to placed timing near the period, with
``SEARCH_OFFSETS`` at 8 and, from commit 3c123e0 on, with scan flops and stitched chains. Every run
is the make flow from a clean build folder at the commit named, at eight threads, SS corner, ideal
clocks, 5% OCV and the specification's uncertainties. Placement repairs setup (``repair_timing``)
from commit 58f04b7 on. A trial floorplan is the floorplan script of commit 58f04b7 as it stood
before it was committed, with the parts named in the row.

Partition
---------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - WNS core_clk
     - TNS
     - WNS rx_lane_clk
   * - 1551f9c
     - delay-buffer stack on whole rows and sites (the 8-wide outline overlapped its macros before)
     - -0.7
     - -0.7
     - +213.5
   * - 58f04b7
     - scan flops and chains, setup repair in placement
     - +20.7
     - 0
     - +337.5
   * - e80546a
     - one-size full adder left out
     - +12.4
     - 0
     - +339.0

The partition has 74,881 cells after synthesis at commit e80546a (9.4% LVT, 0.0% SLVT before
placement) and 12,922 um2 of cells after placement, 68% of a 97.2 x 194.4 um core.

Top
---

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - WNS core_clk
     - TNS
   * - 63839e7
     - per-region reset synchronizers, pair read registers, egress A/B registers (fixes of r02)
     - -337.2
     - -96,292
   * - 63839e7, trial floorplan
     - pair registers alone fenced between their banks
     - -490.8
     - -1,740,497
   * - 63839e7, trial floorplan
     - pair fences take the gates of the registers' fan-in cones too
     - -358.1
     - -172,853
   * - 1bc52c9, trial floorplan
     - crossbar middle stage and its fence, north strip 30 um
     - -417.0
     - -44,924
   * - 56c8e04, trial floorplan
     - middle stage copied west and east, freed words and engine arrivals registered, four slots
     - -216.3
     - -6,248
   * - 58f04b7, scan taken out
     - arbiter's own grant copy, setup repair in placement
     - +9.0
     - 0
   * - 58f04b7
     - the same with scan
     - -237.6
     - -1,863
   * - d1b7865
     - one-size full adder left out
     - -90.6
     - -1,060
   * - e80546a
     - one-hot head copies select the beat
     - -70.6
     - -158

What decided each step
  * At r02 the 512 read registers of each pair sat next to the reader, 600 um of buffers away from the
    banks. Fencing the registers alone made it worse, because their input gates stayed behind. A
    fence over the whole fan-in cone of each pair, the crossbar's second stage for that pair
    included, put the bank read path inside the channel.
  * A crossbar transfer from lane 0 to pair 7 crosses about 800 um. One stage in the middle of the
    strip was not enough, because the placer strung each middle register's eight loads into one chain
    that ran east first and then all the way west (1,000 ps). West and east copies of the middle
    stage each drive one half of the strip.
  * The egress registers, muxes and skid buffer did not fit the 10 um north strip, and spread along
    the bank row. At 30 um they pack under the pins.
  * Scan puts an AO22 in front of every reset flop, since no ASAP7 scan flop has a reset. That cost
    the bank pairs' commit counter 200 ps, half of it in a full adder (FAx1, the only size) that
    drove a 300 ps slew. With full adders left out it is built of gates.
  * The last misses are five egress data pins (-70.6 to -1.0 ps) and one pair's ``has_words``
    (-4.6 ps). The output registers sit up to 20 um from their pins and the scan chain loads them
    too. Fencing each 32-pin group's A and B registers and its select copy under its pins is the
    next layout step, and no RTL change is planned for them.

The ``egress_tready`` path ends at the 36 select copies with +80.1 ps at placement. The excerpts
in ``reports/`` come from the run at commit e80546a.
