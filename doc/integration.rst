Fethiye-LCF integration notes
=============================

Fethiye-LCF is the eight-lane capture front end of a scale-up link protocol analyzer chip. Eight lane partitions
(``lcf_lane``, instances ``u_lane_0`` to ``u_lane_7``) each take one 106.25 Gb/s PAM4 lane from its
SerDes, and the top (``fethiye_lcf``) writes their trace records into 16 fakeram7_256x256 banks and
drains them onto a 1,024-bit AXI4-Stream egress to the capture-memory controller at 1.475 GHz. The
function, ports and registers are given in the Fethiye-LCF specification and the Fethiye-LCF
interface. These notes give what the chip needs to build the block in.

This is release 1.4 (Fethiye-LCF release notes). Run r31 laid out both levels from the committed
files and signed off both levels (SIGNOFF PASS at each), with flat timing, the scan shift simulation
of every chain and the four-state simulation passing at both. Every figure below names the run that
made it. Figures of r29 and r30 are those of the 1.3 layouts, whose partition differs by the two
registers of the high-water mend, and were not measured again on the 1.4 layouts unless a row gives
r31. The hand-off (``make handoff``) was not run on 1.4. The main figures of the 1.4 layouts are in
the README (Targets and results) and in the record of run r31.

The trace banks and register files have a typical view only, which sign-off derates by 10% at every
corner, and their power is the specification's figure per macro. Figures that rest on them are
marked as estimates.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - routing
     - run
   * - ``lcf_lane``
     - 102.60 x 203.04 um, 20,832 um2
     - 100.44 x 200.88 um, 1.08 um margins
     - M1 to M6, supply pins on M6
     - r27
   * - ``fethiye_lcf``
     - 907.20 x 376.92 um, 341,942 um2
     - 905.04 x 374.76 um, 1.08 um margins, a 3.51 um strip of port-buffer rows under the partitions
     - M1 to M7, M8 and M9 power only
     - r27

The eight partitions stand in a row on the top's south edge, unmirrored, lane 0 at the west end, at a
pitch of 111.024 um with channels of 8.42 um that carry wires only. Each partition's lane pins are on
its own south edge, 1.08 um above the die edge, and the top's lane ports lie directly under them, so
lane K's SerDes faces partition K. Above the row are the 50 um crossbar strip, the 84 um bank row
with bank pair K above partition K, and the 30 um north strip that holds the egress registers under
the egress pins (Fethiye-LCF specification, Floorplan). The die-area goal allows the top to grow to
342,000 um2 for a strip of port buffers along its south edge. Every top port, the lane clocks
included, has a buffer of its own within a few microns of its pin, in that strip for the ports that
lead to a partition (sign-off electrical, r27).

Pins
~~~~

Pins on the north and south edges are on M5 and pins on the west and east edges on M4. The
``core_clk`` and ``rx_lane_clk`` pins stand on M5 tracks, ``core_clk`` at the middle of the top's
north edge and each lane clock at the middle of its partition's south edge.

.. list-table:: Top pins (r27)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position
   * - north
     - M5
     - ``core_clk``
     - 1
     - x = 453.6 um, the centre
   * - north
     - M5
     - ``core_rst_n``, ``egress_tdata[1023:0]``, ``egress_tkeep[127:0]``, ``egress_tlast``,
       ``egress_tdest[2:0]``, ``egress_tvalid``, ``egress_tready``
     - 1,159
     - x = 332.8 to 588.7 um; ``egress_tready`` at 475.5 um
   * - south
     - M5
     - ``rx_lane_clk_K``, ``rx_rst_n_K``, ``rx_data_K[127:0]``, K = 0 to 7
     - 1,040
     - under partition K's pins, x = 45.7 to 841.9 um
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - 36
     - y = 45.4 to 226.5 um
   * - east
     - M4
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 75
     - y = 0.7 to 299.7 um
   * - die
     - M9
     - ``VDD``, ``VSS``
     - 45 and 46 straps
     - the M9 straps are the supply pins

.. list-table:: Partition pins (r27)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position
   * - south
     - M5
     - ``rx_lane_clk``, ``rx_rst_n``, ``rx_data[127:0]``
     - 130
     - clock at x = 51.3 um, data at 32.4 to 50.7 um
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``, ``trace_data[127:0]``, ``trace_valid``, ``trace_last``,
       ``trace_credit``, ``deskew_arm``, ``deskew_marker``, ``deskew_release``, ``lane_locked``,
       ``timestamp[63:0]``, ``lane_index[2:0]``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - 215
     - clock at x = 51.3 um, trace data at 57.6 to 75.9 um, timestamp at 78.2 to 87.3 um. No other
       pin lies within 0.5 um of the clock pin.
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``
     - 19
     - y = 39.3 to 41.9 um, held to 20 to 42 um
   * - east
     - M4
     - ``ring_out_valid``, ``ring_out_data[15:0]``
     - 17
     - y = 39.6 to 41.9 um, held to 20 to 42 um
   * - die
     - M6
     - ``VDD``, ``VSS``
     - M6 straps
     - 114 pin shapes a rail as sign-off reads them

``lane_index`` is tied to K at each partition instance in the top's RTL, and the partitions' scan
pins reach the top's east edge through the top (``scan_in[4K+3:4K]`` and ``scan_out[4K+3:4K]`` are
partition K's chains).

Power
-----

The partition has M1 and M2 rails, M5 straps at a 2.7 um pitch, M6 straps at 5.4 um and grids over
the register files onto their M4 supply pins. Its M6 straps are its supply pins. At the top, M7 straps (0.544 um
at a 10.8 um pitch) cross the whole die and join the partitions' M6 pins and the top's own M5 and M6
grid. The M8 and M9 straps are 2 um wide and 1 um apart, a pair every 6 um, and carry power only.
The top's supply pins are its M9 straps.

Sign-off feeds the top's grid through the package's micro-bumps (Fethiye-LCF specification, Power):
20 um pads on a 40 um grid, VDD and VSS in alternate columns, 108 VDD and 99 VSS bumps over the die.
Each pad is modelled by the points on the M9 straps of its rail beneath it (1,080 points on VDD and
999 on VSS), which ``scripts/bump_sources.py`` writes from the power grid into
``signoff/fethiye_lcf.bumps.toml``. The drop figures below hold only where the chip's bumps land at
this pitch or closer.

The static drop of the two levels adds, so the specification's 3% a rail is shared out as 1.2% inside
a partition and 1.8% at the top. All figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``lcf_lane``
     - 1.2%
     - 0.91% (6.4 mV), met
     - 0.92% (6.5 mV), met
     - r29, r30
   * - ``fethiye_lcf``
     - 1.8%
     - 1.45% (10.2 mV), met
     - 1.39% (9.7 mV), met
     - r29, r30
   * - both, added
     - 3%
     - 2.36%, met
     - 2.31%, met
     -

The top's worst drop lies at a clock buffer in the bank row (442, 317 um) on VDD and at the egress
tap's clock buffer in the north strip (489, 355 um) on VSS (r30). Rail ends in the bank channels, which
dropped up to 2.59% where a clock buffer stood at them (r20, r21), now reach an M5 strap within 2.7 um
(Fethiye-LCF specification, Power). Power at TT is 79.85 mW a partition and 0.90 W for the
whole block with the partitions (904.9 mW), both estimates (r29).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - top pin
     - partition pin
     - period
   * - ``core_clk``
     - north edge, centre, M5
     - north edge, x = 51.3 um, M5
     - 677.966 ps
   * - ``rx_lane_clk_K``
     - south edge, under partition K's pin, M5
     - south edge, x = 51.3 um, M5
     - 1,204.58 ps (830.08 MHz + 100 ppm)
   * - ``ring_clk``
     - west edge, y = 73.7 um, M4
     - west edge, y = 39.8 um, M4
     - 4,000 ps
   * - ``scan_clk``
     - east edge, y = 209.5 um, M4
     - north edge, x = 48.8 um, M5
     - 5,000 ps, shift mode only

``core_clk`` is shared with the capture-memory controller, whose registers take it 550 ps after the
root pin at the slow corner. The top's tree aims the egress registers at that time, and every
register of both levels must lie within 120 ps of every other. Insertion is counted from the top's
pin for ``core_clk`` and from the partition's pin for ``rx_lane_clk``.

.. list-table::
   :header-rows: 1

   * - registers
     - limit
     - SS
     - FF
     - run
   * - ``core_clk``, top
     - 650 ps
     - 547.3 to 593.6 ps, mean 562.8 ps
     - 321.8 to 368.5 ps, mean 336.5 ps
     - r30, hand-off flat timing
   * - ``core_clk``, partitions, from the top pin
     - 650 ps
     - 546.7 to 568.5 ps, 17.3 ps inside each
     - 348.4 to 366.9 ps, 13.6 ps inside each
     - r30, hand-off flat timing
   * - ``core_clk``, every register of both levels
     - 120 ps apart
     - 46.9 ps apart, met
     - 46.6 ps apart
     - r30, hand-off flat timing
   * - ``core_clk``, partition alone, from its pin
     - 250 ps, 60 ps skew
     - 230.2 to 247.5 ps, 17.3 ps skew, met
     -
     - r29, flat timing of the partition
   * - ``core_clk``, egress registers and ``egress_tready`` select copies
     - 550 +/- 25 ps at SS
     - 547.3 to 561.8 ps, mean 552.7 ps, met
     - 321.8 to 336.4 ps, mean 326.0 ps
     - r30, hand-off flat timing
   * - ``rx_lane_clk``, from the partition pin
     - 380 ps, 60 ps skew
     - 147.1 to 162.9 ps, 15.8 ps skew (r29); 179.8 to 195.7 ps from the top's pin through its
       buffer (r30)
     - 107.5 to 119.1 ps from the top's pin, 11.6 ps skew (r30)
     - r29, flat timing of the partition; r30, hand-off flat timing
   * - ``ring_clk``, mean arrival
     -
     - 581.4 ps at the top's registers, 292.7 ps at the partition pins and 150.6 ps in the partition from its pin
     - 404.4 ps, 206.0 ps, 95.4 ps
     - r22 (the flow's final report), r13, on the release 1.1 layouts; not measured again
   * - ``scan_clk``, shift mode
     -
     - top 677.8 to 894.9 ps, partitions 850.3 to 887.2 ps
     - top 440.0 to 560.4 ps, partitions 525.3 to 550.5 ps
     - r30, hand-off flat timing

On the release 1.3 layouts (r29, timed by the hand-off's flat timing in r30) the registers of both
levels lie at 546.7 to 593.6 ps at SS, 46.9 ps apart, and the egress registers within 14.5 ps of
each other at 547.3 to 561.8 ps. The top's own tree is padded as a whole
at its root to the egress registers' time, and the ECO sets the delay ahead of the egress tap on its
extracted wires 8 ps before the mean of the top's other registers (Fethiye-LCF specification,
Clocks and modes; Runs, r21 and r22). The ring clock's tree is not balanced against the partitions'
views, so the top's ring registers lie about 140 ps after the partitions' at SS (r22). The ring
paths between them have 4 ns, and every ``ring_clk`` path met hold by 22.6 ps at FF and 65.0 ps at
SS in the flow's final report (r29).

The partition's own tree reaches its registers 230.2 to 247.5 ps after its pin at SS (r29), inside
the 250 ps that the plan gives the partition out of the specification's 650 ps.

Egress port
-----------

The egress outputs leave flops under their pins, and ``egress_tready`` reaches only the 36 copies of
the output select flop, through an AND with ``egress_tvalid`` and an XOR at each copy (Fethiye-LCF
specification, Boundary timing). The constraints give the controller this window at the top's pins,
counted from its own clock edge:

* ``egress_tdata``, ``egress_tkeep``, ``egress_tlast``, ``egress_tdest`` and ``egress_tvalid``
  change no earlier than the edge and are stable from 338 ps after it (677.966 - 340) until the next
  edge.
* ``egress_tready`` must be driven within 305 ps of the edge and held until the next edge.

Sign-off counts both budgets from the register whose clock arrival is nearest the mean of the top's
``core_clk`` registers, not from 550 ps. That mean is 569.8 ps at SS in sign-off's timing of the
release 1.3 layout (r30), 13.0 ps after the earliest egress register, so the outputs gain up to that
much setup and ``egress_tready`` loses it. Sign-off holds the egress registers within 33.9 ps of that
mean at every corner (13.0 ps at SS, 10.1 ps at TT and 12.9 ps at FF in r30).

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - setup slack
     - hold slack
     - run
   * - egress outputs
     - 340 ps max, 0 ps min output delay
     - +65.6 ps at SS (``egress_tdata[966]``)
     - +61.1 ps at FF (``egress_tdata[477]``)
     - r30, sign-off slack
   * - ``egress_tready`` to the select copies
     - 305 ps max, 0 ps min input delay
     - +18.5 ps at SS (``u_egress.select[31]``), the top's worst setup
     - met
     - r30, sign-off slack
   * - every path of the top, sign-off slack
     -
     - met in both modes at SS, TT and FF
     - met, +7.1 ps at FF at worst
     - r30

Lane, deskew, trace and ring ports
----------------------------------

``rx_data`` is timed at 480 ps max and 0 ps min from ``rx_lane_clk`` at the partition's pin, since
the SerDes launches it from its own recovered clock. The partition's input registers met it with
+384.3 ps of setup at SS and +117.0 ps of hold at SS, +34.9 ps at FF (r29, the partition's flow
final report). The top adds only its wire from the south pin to the partition's pin right above it.

The deskew, timestamp, trace and credit pins between the top and the partitions stay inside the
block, with a register at each end. Flat timing of the release 1.3 layouts passed every one of them
at SS and FF (r30, the hand-off's flat timing of the r29 layouts), the worst at +65.5 ps of setup at
SS (``deskew_arm`` into ``u_lane_6``) and +22.9 ps of hold at FF (``lane_locked`` from ``u_lane_3``
into the deskew controller).

The chip ring enters and leaves on the west edge at 2.0 ns input and output delay against
``ring_clk`` as it reaches the ring master. A packet is three 16-bit flits on consecutive cycles
followed by at least one idle cycle (Fethiye-LCF specification, Ring packets). Nodes 0 to 8 are
this block, and packets for nodes 9 to 15 pass from ``ring_in`` to ``ring_out``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - top pin
     - clears
     - bound in the constraints
   * - ``core_rst_n``
     - north edge, M5
     - every core-domain register of the top and the partitions, the bank pairs and the credits
     - 2 ns from the top pin, 500 ps from the partition pin to each first synchronizer stage
   * - ``ring_rst_n``
     - west edge, M4
     - the ring master and nodes; registers keep their values
     - as ``core_rst_n``
   * - ``rx_rst_n_K``
     - south edge, under partition K, M5
     - lane K's front end and elastic buffer; its bonded port is disarmed
     - as ``core_rst_n``

Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain
and level that uses it. Every reset must be held low for at least 40 ns (ten ``ring_clk`` cycles)
with all clocks running, so that every synchronizer and handshake it clears sees it. No order between
the resets is needed. Each may be asserted alone at any time, with the effects given in the
Fethiye-LCF specification, Resets, and no port accepts a transfer while the logic behind it is in
reset (``egress_tvalid`` is low during a core reset). In the shift mode ``test_mode`` holds the
synchronizers' outputs inactive.

Inside the partition the lane reset reaches core-domain logic only through one flop, ``lane_flush``,
which registers the output of its core-domain synchronizer. The gearbox flushes and the elastic
buffer's read side is reset from the edge at which ``lane_flush`` rises, and the read side's outputs
into other logic are masked by ``lane_flush`` from that edge, so no layout can split the assertion
across two ``core_clk`` edges. The lane bridge registers its own synchronized lane reset the same way.
``make check-lane-reset`` traces the partition's RTL and fails if any source that the lane reset
clears asynchronously reaches more than one core-domain or ring-domain register.
``make check-lane-reset-layout`` applies the same rule to the routed partition's final database,
through the timer's fanout in the functional mode, so that a copied register or a moved load in the
netlist fails too.

In the lane domain the lane reset clears most registers itself. The lane bridge's lane-side
registers follow the core reset only and keep their values across it. They take each event bit
straight into its toggle, and the write side's occupancy through two registers
(``occupancy_capture``, ``occupancy_seen``) ahead of the running maximum, so a lane reset can never
raise the high-water mark. Both lane reset checks, of the RTL and of the routed partition, hold the
lane domain to this in a second run. Each source may reach one register that keeps a value across
the lane reset, registers without a reset, enable or feedback are traced through, and each register
so reached may load only one register bit of its domain. The register files' write pins are left out (design review, row C26).

The top bench's ``resets`` run applies each reset alone in mid-traffic at 40 ns (one lane's reset,
then the other seven lanes' together without the core reset), all three together,
and an access in the first cycle after each, on the RTL and on the synthesized and routed netlists
(gate-level runs of r14). After a core reset alone the front ends keep their lock with the reset
``marker_spacing``, so the bench holds the lanes' ``rx_rst_n`` low while the configuration is written
again, and the chip's software should do the same.

Register ring bring-up
----------------------

Registers are reached over the ring, node 8 for the top and node K for partition K (Fethiye-LCF
interface, Top registers and Lane partition registers). The master keeps one request on the internal
ring and answers a request with an error after 256 ring cycles without a response. Passing packets go
first, and an answer goes onto the chip ring only in a gap of at least three idle ``ring_clk`` cycles
between two packets at ``ring_in``, or up to five when an earlier answer has delayed the passing
packets (Fethiye-LCF specification, Ring master). The chip ring must leave such a gap for every
request that it sends to this block, or the answer waits. The sequence that the top bench uses:

.. list-table::
   :header-rows: 1

   * - step
     - action
     - result
   * - 1
     - Hold ``core_rst_n``, ``ring_rst_n`` and every ``rx_rst_n_K`` low for at least 40 ns, all
       clocks running.
     -
   * - 2
     - Release ``core_rst_n`` and ``ring_rst_n``.
     - A node takes the ring two ``ring_clk`` cycles after ``ring_rst_n`` rises. A packet that starts
       earlier is dropped whole, so the first access may go unanswered.
   * - 3
     - Read ``top_id`` (node 8, 0x00) and each ``lane_id`` (node K, 0x00).
     - 0x4C430008, and 0x4C430000 + K
   * - 4
     - Write ``port_mode`` (node 8, 0x01), for example 0xA for two x4 ports.
     -
   * - 5
     - Write ``trace_map`` (node 8, 0x02) if lane K is not to use pair K, and read
       ``trace_map_applied`` (0x03).
     - The map applies at the lane's next record boundary.
   * - 6
     - For each lane, write ``marker_spacing`` (0x02, 4,096 in service) and ``trace_length`` (0x03,
       1 to 20 payload words).
     - Written while the lane is in reset, sent to the lane domain when it leaves reset.
   * - 7
     - Release ``rx_rst_n_K`` of each lane in use.
     - Lock within 16 marker periods, 3.4 ms at a spacing of 4,096, shown in bit 0 of
       ``lane_status`` (0x04).
   * - 8
     - Write ``lane_control`` (0x01): bit 0 ``capture_en``, bit 1 ``idle_suppress``.
     - Records start.
   * - 9
     - Poll ``deskew_status`` (node 8, 0x04).
     - Bits 15:8 set for every bonded lane once its port is released.

Scan
----

Each partition has four chains and the top four, on 36 top pins in all. Chains are ordered by place
along a space-filling curve over each clock domain's flops, the south-most domain first, and cut to
equal length, with no chain ending on a synchronizer's first stage. A DLLx1 lockup latch, open while
its launching clock is low, follows the last flop of a domain wherever a chain goes on into another.
The scan flops (SDFH) have only an inverted output, so a chain may invert its data, and the chain file
gives each chain's parity.

.. list-table::
   :header-rows: 1

   * - level
     - chain and pins
     - flops
     - order
     - lockup latches
     - output against input
   * - ``lcf_lane``
     - 0, ``scan_in[4K]`` to ``scan_out[4K]``
     - 2,525
     - 1,702 ``rx_lane_clk``, then 823 ``core_clk``
     - 1
     - inverted
   * - ``lcf_lane``
     - 1, bit 4K+1
     - 2,524
     - ``core_clk``
     - 0
     - true
   * - ``lcf_lane``
     - 2, bit 4K+2
     - 2,525
     - ``core_clk``
     - 0
     - inverted
   * - ``lcf_lane``
     - 3, bit 4K+3
     - 2,524
     - 2,368 ``core_clk``, then 156 ``ring_clk``
     - 1
     - true
   * - ``fethiye_lcf``
     - 0, ``scan_in[32]`` to ``scan_out[32]``
     - 6,008
     - 603 ``ring_clk``, then 5,405 ``core_clk``
     - 1
     - true
   * - ``fethiye_lcf``
     - 1, bit 33
     - 6,008
     - ``core_clk``
     - 0
     - true
   * - ``fethiye_lcf``
     - 2, bit 34
     - 6,008
     - ``core_clk``
     - 0
     - true
   * - ``fethiye_lcf``
     - 3, bit 35
     - 6,008
     - ``core_clk``
     - 0
     - true

The chains are those of the release 1.3 layouts (r29): 10,102 flops a partition and 24,032 at the
top. The spare flops are on no chain. In the partition the core domain lies between the lane and
ring domains, because those two clocks have no timed crossing and a lockup latch of one into a scan
flop of the other would be timed against their nearest edges. All 36 chains shift together, so a
load takes 6,008 ``scan_clk`` cycles, 30.0 us at 200 MHz.

In the shift mode ``test_mode`` and ``scan_en`` are 1, a clock multiplexer at the root of each
domain selects ``scan_clk``, and every data port is timed at 2.0 ns input and output delay against
``scan_clk`` at the mean arrival of the level's registers. The scan outputs are gated low by
``test_mode`` at each chain's pin, so in the functional mode they carry no function.

.. list-table::
   :header-rows: 1

   * - shift-mode figure
     - value
     - run
   * - setup slack, the top's worst
     - +1,112.4 ps at SS (``scan_in[7]`` into ``u_lane_1``)
     - r30, sign-off slack
   * - hold slack, sign-off
     - +7.1 ps at FF (top, ``u_crossbar.mid_data[1605]`` into the scan input of
       ``u_crossbar.mid_data[1766]``), +23.7 ps at SS; +6.8 ps at FF (partition, ``timestamp[28]``)
     - r30
   * - hold across the boundary and from the scan inputs into the partitions' chains
     - met at SS and FF
     - r30, flat timing
   * - the partitions' 32 ``scan_out`` ports at the top
     - constrained against ``scan_clk``
     - r30, sign-off constrained

Every ``make signoff`` runs the scan shift simulation (``make scan-sim``) on each level's final
netlist, the one written with its GDS, in the four-state simulator. It holds ``test_mode`` and
``scan_en`` at 1, shifts a 256-bit random pattern into every chain and compares each chain's output
with the pattern after the chain's length, allowing for the chain's parity. At the top the
partitions' 32 chains run through the top's pins beside the top's four. In r29 and again in r30
every chain of both levels returned its 256 bits with none wrong (4 chains at the partition, 36 at
the top), in 10 s and about 20 minutes.

Spare cells
-----------

Both levels carry spare cells for a metal-only change after hand-off. They come in groups of 18
cells, named ``spare_NN_*`` with NN the group's number:

.. list-table::
   :header-rows: 1

   * - cells in a group
     - use
   * - 2 INVx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2
     - inverters, buffers and simple gates
   * - 2 AO22x1, AOI22x1, OAI21x1
     - a 2:1 multiplexer from an AO22 and an inverter, AND-OR terms
   * - XOR2x1, XNOR2x1
     - parity, comparators and counter bits
   * - SDFHx1, DFFASRHQNx1
     - a flop and a flop with asynchronous reset and set
   * - TIELOx1, TIEHIx1
     - the ties of the group's inputs

Every input is tied low, the reset flop's ``RESETN`` and ``SETN`` high, and every output is left
open. The spare flops' clock pins are tied low, so they are on no clock net and no scan chain. The
gates are ``dont_touch``; the flops are not, because a ``dont_touch`` flop stops the tree builder.
The groups are created after global placement, next to a register of the logic that a late change
is likeliest to touch, and then legalized with the other cells, so they take part in the power grid
and fill. A group whose register lies in a fence is legalized just outside it.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - placed by
   * - ``lcf_lane``
     - 40
     - 720, about 1% of the partition's cells
     - register block (``spare_00`` to ``_05``), register bridge (``_06``, ``_07``), ring node
       (``_08``, ``_09``), error counters (``_10`` to ``_13``), deskew and elastic buffer (``_14`` to
       ``_17``), flit control (``_18`` to ``_22``), lane bridge (``_23``, ``_24``), front end's lock
       control (``_25`` to ``_27``), and 12 groups spread over all rows (``_28`` to ``_39``)
   * - ``fethiye_lcf``
     - 44
     - 792, about 1% of the top's own cells
     - crossbar strip (``spare_00`` to ``_09``), north strip by the readers (``_10`` to ``_19``) and
       the egress control (``_20`` to ``_25``), deskew controller (``_26`` to ``_29``), register
       ring: register block (``_30`` to ``_35``), bridge (``_36``, ``_37``) and ring master (``_38``
       to ``_41``), time base (``_42``, ``_43``)

The mix follows the logic the groups serve. Register fields, counters and their enables, and read
multiplexers need AND-OR terms, multiplexers, XOR for counter bits and a flop or two, and a group
near them can build a new enable or a one-bit field. The position of each group is printed by the
placement stage (``spares:`` lines of ``place.log``) and stays in the final DEF.

The partition's spares are part of its hardened layout, so all eight instances carry them, and a
change to the partition's metal changes all eight lanes. A metal-only change is a script on the
routed database of the level: the chosen spares' inputs are taken off their tie nets and joined to
the nets of the change, their outputs to the new loads, and the wires of every touched net are
destroyed and routed again incrementally (global and detailed routing), then the GDS and the views
are written again. A spare flop that is used gets the clock net of the leaf buffer nearest it, and
the tree's skew must then be checked at that leaf.

Elastic buffer in the sustained run
-----------------------------------

The sustained run is the top bench's ``workload`` run: two bonded x4 ports, lanes 0 to 3 at +100 ppm
and lanes 4 to 7 at -100 ppm, every lane at line rate with skew inside each port, uncorrectable
codewords on lanes 0 and 5, a marker spacing of 16, and at least 10 marker periods after the
deskew release. It prints the worst elastic-buffer high-water mark read over the ring
(``eb_max_occupancy``) and the flits lost between the lanes and the egress (``lost_flits``), checks
that no lane's high-water mark grows from marker to marker by more than one word, and reads
``eb_slips`` and the deskew error counters. The figures come from the RTL and do not rest on the
macros' views.

The run injects exactly 25.0 ns between the leading and the trailing lane of each x4 port, with the
other two lanes between them, each port at a random phase against ``core_clk``, and fails on any slip,
hold timeout or deskew error. In the sign-off bench run (seed 1, run r17) lane 3 leads port 0 and
lane 0 trails it, and lane 7 leads port 1 and lane 4 trails it. The 23.5 ns run of r14 is kept for
comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - workload run at 23.5 ns (r14)
     - workload run at 25.0 ns (r17)
   * - ``eb_max_occupancy``, of 32
     - 26
     - 28
   * - worst occupancy during the first hold, lanes 0 to 7
     - 24, 7, 25, 14, 26, 6, 10, 8
     - 7, 16, 16, 28, 7, 15, 25, 27
   * - high-water mark over about a marker period after the first hold, lanes 0 to 7
     - 23, 6, 24, 13, 25, 5, 9, 7
     - 6, 15, 15, 27, 6, 14, 25, 26
   * - ``eb_slips``, every lane
     - 0
     - 0
   * - deskew errors, both ports
     - 0
     - 0
   * - ``lost_flits``
     - 0
     - 0

The leading lanes keep their skew in the buffer, so they come highest. Over 78 seeds the leading lanes
reached 26 to 29 words in the first hold, against the specification's 29 (Fethiye-LCF specification,
Sizes and margins), and up to 28 after it, two words above the table's 26 and four below a slip. The
hold timeout at 28 acts only during a hold, and the write side reaches 28 only 5 to 7 core cycles
after the release has taken effect, so about 3.4 ns of further skew remains before a hold would time
out. With the timeout set to 23 the run fails with 7 and 6 timeouts.

Constraints and exceptions
--------------------------

Each level has one constraints file for both modes, ``func`` and ``shift``, chosen by
``SIGNOFF_MODE``, arranged by clock and interface. The partition's file also serves its timing views.
In the tables, P rows are the partition's exceptions and T rows the top's, one row for each statement
as sign-off counts it. Endpoints are those that sign-off's audit of the functional mode found under
each statement at SS in r13 for the partition and r14 for the top, and were not counted again row by
row on the later layouts, whose totals are given below. The constraints are those that r29 read.

No exception is a multicycle path, and no false path lies inside one clock. Every false path removes
the hold check only and starts at an asynchronous or static input port or at a clock asynchronous to
the capturing one, so no proof or testbench assertion is required of any. The crossings under them
are listed in each level's sign-off configuration and checked there.

.. list-table:: Partition (``lcf_lane``)
   :header-rows: 1
   :widths: 4 6 20 18 26 26

   * - row
     - mode
     - constraint
     - from, to
     - reason
     - covered by
   * - P1
     - func
     - ``set_case_analysis 0``
     - ``test_mode``
     - The clock multiplexers pass the functional clocks and the reset synchronizers work.
     - The benches and gate-level runs drive it low (r27).
   * - P2
     - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - Scan multiplexers select the functional data.
     - The RTL and equivalence checks compare with it at 0, as sign-off's ``[[inserted]]`` entry
       states (r27).
   * - P3
     - func
     - ``set_case_analysis 0``
     - ``scan_clk``, ``scan_in[3:0]``
     - The scan clock and chain inputs stay low.
     - The benches hold them low (r27).
   * - P4
     - shift
     - ``set_case_analysis 1``
     - ``test_mode``
     - Every clock multiplexer selects ``scan_clk``, and the reset synchronizers are held inactive.
     - Scan shift simulation of the final netlists in ``make signoff`` (``make scan-sim``, r27).
   * - P5
     - shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - The chains shift.
     - As P4.
   * - P6
     - shift
     - ``set_case_analysis 0``
     - ``core_clk``, ``rx_lane_clk``, ``ring_clk``
     - The functional clocks stay low behind the multiplexers.
     - As P4.
   * - P7
     - func
     - ``set_max_delay -ignore_clock_latency 500``
     - ``core_rst_n``, ``rx_rst_n``, ``ring_rst_n`` to the first stages of their synchronizers (8
       endpoints)
     - Resets are released through a synchronizer in each domain, so only their wire to the first
       stage is bounded.
     - Crossing list, two ``reset`` entries. Crossings check and slack check pass (r27). Lane bench
       ``resets`` run.
   * - P8
     - func
     - ``set_false_path -hold``
     - as P7 (8 endpoints)
     - No hold relation exists for an asynchronous reset.
     - As P7.
   * - P9
     - func
     - ``set_max_delay -ignore_clock_latency 500``
     - ``lane_index[2:0]`` to its registers (22 endpoints)
     - Tied at the top and never switches, so it is bounded like a reset.
     - Crossing list, ``static`` entry, which sign-off accepts with its reason but cannot verify. The
       top's RTL ties each instance to a constant, and the top bench reads ``lane_id`` of lane 7
       (``resets`` run).
   * - P10
     - func
     - ``set_false_path -hold``
     - as P9 (22 endpoints)
     - No hold relation exists for a static input.
     - As P9.
   * - P11
     - func
     - ``set_max_delay -ignore_clock_latency 677``, one statement over four directions
     - ``rx_lane_clk`` to ``core_clk`` (22), ``core_clk`` to ``rx_lane_clk`` (25), ``ring_clk`` to
       ``core_clk`` (1,049), ``core_clk`` to ``ring_clk`` (35)
     - The clocks are asynchronous, and every crossing ends in a synchronizer or in a register loaded
       by a synchronized strobe, so the data path is bounded to one core period.
     - Crossing list: ten ``synchroniser`` sources, four ``qualified`` entries (request and answer of
       the register bridge, marker spacing, occupancy sample), two ``reset`` entries. Crossings check
       passes, 10 of 10 (r27).
   * - P12
     - func
     - ``set_false_path -hold``, one statement over the same four directions
     - as P11 (1,131 endpoints)
     - No hold relation exists between asynchronous clocks.
     - As P11.
   * - P13
     - func
     - ``set_max_delay -ignore_clock_latency 600``, one statement over both pointers
     - ``write_gray`` to ``u_write_pointer_sync`` stages (6), ``read_gray`` to
       ``u_read_pointer_sync`` stages (6)
     - The pointers cross in Gray code straight into the first synchronizer stage, and no pipelining
       can help them, so each bit is held to the specification's 600 ps.
     - Slack check (r27). Flat timing measures each bus against 600 ps and 150 ps between bits:
       171.9 ps and 15.4 ps at most at SS (r27). ``FLAT_FAULT=gray`` slows one bit, which must fail.
   * - P14
     - func
     - ``set_max_delay -ignore_clock_latency 250``
     - ``u_elastic_buffer.near_full`` to ``u_near_full_sync`` stages (1)
     - With P15 it closes the hold timeout's loop, so that the write side sees the first read after a
       timeout before it fills (Fethiye-LCF specification, Sizes and margins).
     - Slack and sdc checks (r29). ``make unit-timeout`` at the bound plus 60 ps, with a planted
       fault at the general bound that must slip.
   * - P15
     - func
     - ``set_max_delay -ignore_clock_latency 400``
     - ``read_gray`` to ``u_read_pointer_sync`` stages (6)
     - The read pointer's part of the same loop, inside the Gray bound of P13.
     - As P14. Flat timing measures the bus at 151.8 ps at SS (r29).

.. list-table:: Top (``fethiye_lcf``)
   :header-rows: 1
   :widths: 4 6 20 18 26 26

   * - row
     - mode
     - constraint
     - from, to
     - reason
     - covered by
   * - T1
     - func
     - ``set_case_analysis 0``
     - ``test_mode``
     - As P1, for the top's own multiplexers and through the partitions' pins.
     - The benches and gate-level runs drive it low (r27).
   * - T2
     - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - As P2.
     - As P2 (r27).
   * - T3
     - func
     - ``set_case_analysis 0``
     - ``scan_clk``, ``scan_in[35:0]``
     - As P3.
     - As P3 (r27).
   * - T4
     - shift
     - ``set_case_analysis 1``
     - ``test_mode``
     - As P4.
     - As P4.
   * - T5
     - shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - As P5.
     - As P4.
   * - T6
     - shift
     - ``set_case_analysis 0``
     - ``core_clk``, ``rx_lane_clk_0`` to ``_7``, ``ring_clk``
     - As P6.
     - As P4.
   * - T7
     - func
     - ``set_max_delay -ignore_clock_latency 2000``
     - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_n_0`` to ``_7`` to the top's synchronizers and the
       partitions' reset pins (54 endpoints)
     - The core and ring resets cross the whole die to every partition, and a reset is held for at
       least 40 ns, so 2 ns leaves room for their buffering.
     - Crossing list: a ``reset`` entry for the top's 15 synchronizers, and an ``other`` entry into
       the partitions, which sign-off accepts with its reason and the partition's own run checks
       (r27). Crossings check and slack check pass (r27). Top bench ``resets`` run.
   * - T8
     - func
     - ``set_false_path -hold``
     - as T7 (54 endpoints)
     - No hold relation exists for an asynchronous reset.
     - As T7.
   * - T9
     - func
     - ``set_max_delay -ignore_clock_latency 677``, one statement over both directions
     - ``ring_clk`` to ``core_clk`` (671), ``core_clk`` to ``ring_clk`` (35)
     - The ring master reaches the top's registers through a request and acknowledge handshake, and
       every crossing ends in a synchronizer or in a register loaded by a synchronized strobe.
     - Crossing list: three ``synchroniser`` sources (the bridge's request and acknowledge, the
       master's drop toggle), two ``qualified`` entries, one ``reset`` entry. Crossings check passes,
       8 of 8 (r27).
   * - T10
     - func
     - ``set_false_path -hold``, one statement over both directions
     - as T9 (706 endpoints)
     - No hold relation exists between asynchronous clocks.
     - As T9.

The partition is a black box at the top, read through its timing views, so its own crossings and
exceptions are counted and checked only in the partition's run.

Port budgets that are not exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level and mode
     - constraint
     - reason
     - covered by
   * - both levels, shift
     - every data input and output at 2.0 ns max and 0 ps min against ``scan_clk`` at the mean
       arrival of the level's registers
     - The tester's own flops see the scan clock as it reaches the chains. Counted from the pin, the
       0 ps minimum missed hold by 270 ps.
     - Slack check in the shift mode (r27). Flat timing meets hold from every scan input into the
       partitions' chains at SS and FF (r27; ``scan_in[31]`` into ``u_lane_7`` missed by 11.5 ps in
       r12, met since r22). The partitions' 32 ``scan_out`` ports are constrained against
       ``scan_clk`` at the top (sign-off constrained, r27; unconstrained in r14 and r17, constrained since r22).
   * - both levels, func
     - ``scan_out`` at 200 ps max and 0 ps min against ``core_clk``
     - The chain ends carry no function in this mode and are gated low by ``test_mode``, so they get
       a nominal budget. A chain that ends in another domain meets the crossing bounds.
     - Slack check (r27). Listed as a port budget in both sign-off configurations.
   * - ``lcf_lane``, timing views only
     - resets and ``lane_index`` as inputs of their own domain at 0 ps
     - A view needs a check at each of these pins for the top's bounds (T7) to end on. Sign-off does
       not read this branch.
     - The top's crossings and slack checks on the views (r27).

Count against sign-off
~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts one exception for each constraint statement, case analysis included, and a statement
in a loop once. Its counts are 15 for the partition (r29) and 10 for the top (r27), with every
exception carrying its reason and matching paths, and no blanket exception. The tables match them
row for row: P1 to P6 and T1 to T6 are the six case-analysis statements of each level, P7 to P15 the
partition's nine path exceptions and T7 to T10 the top's four.

The endpoint counts agree too. Sign-off's ``excepted_endpoints`` is the sum over the statements:
2 x 8 + 2 x 22 + 2 x 1,131 + 12 = 2,334 for the partition in r13 and 2 x 54 + 2 x 706 = 1,520 for the
top. In r27 they are 2,336 and 1,520, and in r29 the partition's is 2,337: the partition's rows
were not counted again, P14's one endpoint is new, and P15's six already lay under P13.
Its ``max_delays_ns``, 2.427 for the partition (r29) and 2.677 for the top, is the sum of each
level's distinct bounds (0.25, 0.4, 0.5, 0.6 and 0.677 ns, and 2.0 and 0.677 ns).

What the exceptions leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's crossing check judges structure only. The RTL carries simulation assertions for what
  it leaves to the benches, armed after each reset and run in every bench that sign-off runs (r25):
  both elastic-buffer Gray pointers change in at most one bit per edge of their source clock, the
  register bridge's held request and answer, the lane bridge's occupancy sample and its spacing stay
  stable until the other side has taken them, and a side in reset takes no word, shows no lock and
  answers a request with an error. Each assertion has a planted fault in ``make unit`` that must stop
  on its message. The spacing assertion found a fault in the lane bridge (a resend after the lane
  reset and a spacing write within seven core cycles), which release 1.2 fixes in the RTL (Fethiye-LCF
  release notes).
* Reconvergence is not asserted. Each qualified crossing is loaded whole on one synchronized strobe,
  and the pointers and toggles reach their consumers through one synchronizer each, so no two
  synchronized bits are combined in the destination domain.
* The ``static`` entry for ``lane_index`` (P9, P10) and the ``other`` entry into the partitions'
  resets (T7, T8) are accepted by sign-off with their reasons and not verified by it.
* The shift mode is simulated on the final netlists of both levels in every ``make signoff``: every
  chain shifts a 256-bit pattern from its scan input to its scan output through the top's pins
  (``make scan-sim``, r27).
