r04: clock trees, shift-mode hold and the first routing of the top
==================================================================

These runs took both levels from placement through the clock tree, routing and, for the partition,
GDS and its views. Each run is the make flow from a clean build folder at the state named, SS and FF
corners, both modes, 5% OCV and the specification's uncertainties. Figures after the tree are on
estimated wires, figures after routing on extracted ones. The top has not reached its final database:
no run here gives a routed top without router violations, and no flat timing was run.

Partition
---------

.. list-table::
   :header-rows: 1

   * - state
     - change
     - SS setup / hold core_clk
     - FF setup / hold core_clk
     - shift hold SS / FF
     - core_clk insertion SS
     - overflow / DRC
   * - d33c874
     - start, after the tree
     - +3.2 / +26.4
     - +95.4 / +9.5
     - -291.8 / -198.0
     - 201.4 to 220.1
     - not run
   * - fc1f108
     - shift-mode hold session, scenes before constraints, routed
     - +2.2 / +44.2
     - +101.6 / +11.4
     - +19.5 / +0.4
     - 189.6 to 207.6
     - 0 / 0
   * - f027518 and the abstract of e4f3096
     - port buffers from placement (commit a45bf92), routed
     - +3.4 / +20.6
     - +97.1 / +5.4
     - +3.2 / -11.1
     - 264.8 to 285.3
     - 0 / 0
   * - ceaf5d6
     - root mux taken to the pin behind the port buffer, routed
     - -1.3 / +25.5
     - +96.1 / +8.6
     - +14.1 / -5.9
     - 222.0 to 242.4
     - 0 / 0

Shift-mode hold at the start came from the ports. The constraints time them from scan_clk's mean
arrival, but the mode's scenes were defined after its constraints were read, so the reference found
no arrival and counted from the pin. With the scenes first, 52 ps were left, on scan inputs and
reset ports, and a session of its own after the functional repair mends them without sizing any cell
down. The last two rows miss by a few ps (SS setup -1.3 ps, FF shift hold -5.9 ps at one endpoint)
and were not repaired again here.

The port buffer on each clock port moved the tree's root. The flow had put the root mux next to its
pin, and behind a buffer it stayed where the placer left it, 75 ps further on. The remaining 22 ps
over fc1f108 are the buffer itself.

Top
---

.. list-table::
   :header-rows: 1

   * - state
     - change
     - SS setup / hold core_clk after the tree
     - FF setup / hold
     - shift hold SS / FF
     - top registers SS
     - partition pins SS
     - after global routing
     - router
   * - fc1f108 with 4e62a2c, d5583ab, f027518
     - origins on the track grid, clock targets, 100 overflow rounds
     - -55.0 / +31.6
     - +113.6 / +15.6
     - +31.6 / +12.1
     - 460.7 to 561.7
     - 285.0 to 304.6
     - overflow 0, repair taken back, -552.6
     - 107,565, then 15,555 after 3 rounds, stopped
   * - f027518
     - crosstalk cures off, constraints read again on wires
     - -29.4 / +21.2
     - +120.6 / +10.9
     - +21.2 / +10.1
     - 446.0 to 560.4
     - 283.3 to 300.5
     - overflow 1, -28.4 (TNS -897), hold +15.0
     - 75,887, then 11,730 after one round, stopped
   * - f027518 and the abstract of e4f3096
     - partition blockages cut to the outline
     - -14.5 / +9.7
     - +107.3 / -17.8
     - not read
     - 532.3 to 651.7
     - 274.6 to 293.9
     - 1,629 overfull edges, stopped
     - not run

What decided each step
  * The router found no access to the sixteen partition clock pins, because partition origins on the
    0.054 um site grid put the partitions' M5 tracks off the top's. Origins on a 0.432 um grid and the
    pitch rounded up to it (channels 8.4 um) cleared every access point.
  * Global routing ended with 5 overfull edges after 35 of its 50 rounds. With 100 rounds the first
    run had none.
  * The clock targets put the egress leaves at 538 to 565 ps in the first run (target 550) and the
    partition pins at the top's mean less the partition's 196 ps. Across the top alone the registers
    spread over 101 ps. The third run read the partition's 272 ps of the port-buffer tree and the
    top's own tree came out 70 ps later, to 651.7 ps. The cause of the top's shift was not found.
  * After the first global routing the repair buffered 10,612 nets into and over the partitions against
    crosstalk, 16,066 buffers in all, and the worst setup slack went from -248 to -527 ps before the
    setup repair, which was then taken back. With those cures off (a layout hook), 4,145 buffers and
    -28.4 ps.
  * The egress ports' reference register was chosen as the constraints were read, before any wire
    was estimated, and came 60 ps late. The constraints are now read again on wires.
  * In the second run the router stopped after one round because its violations lay at blockages.
    2,064 were one short on M5 and one on M6 at each south pin of every partition, and most of the
    2,600 on M6 along the partitions' north edges were the same. The partition's abstract blocked each
    layer 0.25 um past the north and south edges, following the clock pins, so no wire could reach a
    pin from outside. Cut to the outline, the abstract opens them.
  * With the pins open, global routing of the third run failed with 1,629 overfull edges. 514 of the
    1,140 listed lie in the south margin, where each lane's ``rx_data`` nets run along the edge to the
    port buffers that placement now puts on every top port. A port that feeds a partition pin directly
    has no room for a buffer near it, since the channels carry no rows.

What failed or went unchecked
  * No top run reached ``final.gds``. The first two stopped in extraction, which refuses a layout with
    shorts, after detailed routing with 15,555 and 11,730 violations. The third stopped at global
    routing.
  * The top's setup misses after global routing are the ``egress_tready`` path to the select copies
    (-51 ps in a trial on the first run's tree) and the crossbar's middle to pair registers (-28 ps).
    Hold buffers on the ``egress_tready`` path take most of its time. They come from its input delay,
    which counts from the top's mean arrival (about 490 ps) against select copies clocked at 550 ps.
  * Flat timing, the cross-level skew and the egress registers' arrival on extracted wires were not
    measured, since no top run routed.
