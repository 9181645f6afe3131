Design review
=============

The plan was reviewed before design work by three passes that had no part in it: ordinary operation,
limits and errors, and budgets. A second review of the plan added five cases (S1 to S5). Rows C1 to C13 are faults that the closure
runs and the extended benches found later, in the layout and in the RTL. Rows C14 to C20 are what
the crossing check leaves to the benches, each now held by an assertion, and C17 is a fault that one of
them found in the RTL. Row C21 is a mutant of that fix which the partition's ports cannot show,
held by a unit bench. Rows C22 to C25 are faults of the partition found after release 1.2: a relock
that overflowed the elastic buffer, the lane reset's assertion taken as data in the core domain, a
hold timeout that could lose a word at the crossing bounds, and the lane bridge's high-water sample
taken across a lane reset. Row C26, still open, is the register files' write in the lane cycle of a
lane reset, which the lane-domain rule of C25's check leaves out. Each fault below was shown with a concrete case and the plan was changed. The last column names the test or run
that shows the fix, and says where that test does not pass yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The deskew threshold ratcheted. Each lane took its occupancy again at every marker, so the words
       gathered in each hold were never read. A 25 ns x4 port's leading lane went 27, 29.8, 32.6 words
       and slipped at the third marker.
     - high
     - Deskew once per arming, threshold taken from the occupancy three cycles before the release.
       Later markers are only checked. x1 lanes never hold.
     - top bench ``workload`` (``eb_max_occupancy``, no growth from marker to marker)
   * - R2
     - A locked lane held while its partners still searched, and filled its buffer in about 48 cycles.
       A lane reset alone slipped the other three lanes of its port.
     - high
     - A port is armed only while all its lanes are locked and out of reset, and is disarmed otherwise.
       A hold that reaches occupancy 28 releases itself and counts a timeout.
     - top bench ``deskew_late``; lane bench ``deskew``
   * - R3
     - Bonded lanes at +100 and -100 ppm drift 35 words a marker period at spacing 4,096.
     - high
     - The lanes of one bonded port share one transmit rate. The tolerance applies between ports.
     - top bench ``workload`` (one port at +100 ppm, the other at -100 ppm)
   * - R4
     - A registered ``egress_tready`` cannot stop the output register in the cycle it is sampled, so a
       beat is sent twice or lost.
     - high
     - The output register's enable comes from the pin in the same cycle through a buffer tree, with a
       skid buffer behind it for the reader.
     - top bench ``egress_stall``; the tready path in placed timing
   * - R5
     - One Forney divider overflows when 15 errors end one codeword and 15 start the next.
     - high
     - Two pipelined dividers take codewords in turn, each with a 16-entry queue.
     - decoder unit bench; lane bench ``decode``
   * - R6
     - An uncorrectable codeword is known too late to be held, and so is the header's error count.
     - medium
     - The codeword leaves with the corrections made before detection and is flagged. The header is
       sent last and written into the record's first slot.
     - lane bench ``decode`` (16 and 17 errors)
   * - R7
     - ``cw_cycles`` counted records, and marker codewords give none.
     - medium
     - The figure divides by the difference of codeword sequence numbers.
     - lane bench ``capacity``
   * - R8
     - The latency table took a 68-cycle arrival instead of 75.5 at line rate.
     - medium
     - Table corrected to 139.5 of 150 cycles.
     - latency assertion at every codeword
   * - R9
     - Three delay-buffer macros stacked are 101 um, taller than the region for them.
     - medium
     - Two stacked at the east edge facing west, the third beside them.
     - floorplan check in CI; placed picture
   * - R10
     - The occupancy table counted only the read side's view.
     - medium
     - Table restated as the write side sees it: 29 during the first hold, 26 after.
     - ``eb_max_occupancy`` is the write side's high-water mark
   * - S1
     - Markers were compared before correction and had to match exactly. With 15 correctable errors a
       codeword, about 29% of markers miss, and three misses in a row cost lock about every 12 ms.
     - high
     - While locked, a marker misses only when more than three of its 12 symbols differ, and markers
       are flagged from the codeword count.
     - lane bench ``lock_search``; front-end unit bench
   * - S2
     - Arming between the lanes' markers left a bonded port hung: a lagging lane held alone at marker
       m, the others at m+1, and nothing re-armed the port.
     - high
     - New partition input ``deskew_arm``. The controller arms a port only after every lane has
       pulsed within 64 cycles, so all lanes hold at the same marker. A timeout disarms the port.
     - top bench ``deskew_late``
   * - S3
     - A ``trace_map`` change sent one lane's credits to another, giving a lane 812 credits for a
       512-word pair, so unread records were overwritten.
     - high
     - Maps apply at record boundaries, credits are kept per lane and per pair at the top and pools are
       computed again on every change. Dropped words return their credits.
     - top bench ``crossbar``; crossbar unit bench (no pair over 512 words)
   * - S4
     - The ``egress_tready`` budget left under 30 ps for a clock gate ahead of the output flops.
     - high
     - Two output registers, A and B, are loaded in turn and reach the pins through a 2:1 multiplexer.
       ``egress_tready`` drives only the 36 copies of its select flop, with no clock gate.
     - top bench ``egress_stall``; tready path in placed timing (+80.1 ps, r03). It missed by about
       51 ps after the tree and global routing (r04), because the top's mean clock arrival, which the
       port budget counts from, lay 60 ps before the egress registers. With the top's tree raised to
       meet them and the ECO stage, the routed top has +15.4 ps on it (r07, r09).
   * - S5
     - At odd spacing the marker's offset alternates by 64, so N = 64 or 40 never tested some offsets.
     - high
     - At odd spacing the tested offsets move by 64 in every other search period, counted in half
       words.
     - front-end unit bench (N = 8, 32, 40 and 64, spacing 17 with the case's offsets); lane bench
       ``lock_search`` (spacing 17, N = 8)
   * - C1
     - After one common tree, each of the 143 egress leaf nets was padded to the target on its own, and
       the egress registers spread over 64.5 ps (528 to 593 ps), 64.2 ps from the port registers' mean.
     - high
     - The egress registers hang below one tap whose tree is built after the rest of ``core_clk``.
     - flat timing's egress window and sign-off's port skew: 14.7 ps of spread (r17). The ECO now
       sets the delay ahead of the tap on extracted wires; the window is met (r19, r20)
   * - C2
     - Leaf buffers of the bank channels' read registers were legalized outside the fenced channel, up
       to 40 um from their registers, and 1,068 clock pins missed 60 ps of slew at TT.
     - medium
     - A buffer that drives only registers of one fence joins it before every legalization.
     - sign-off clocks, slew at TT: 420 pins up to 82.3 ps in r17 (1,068 up to 85.6 ps in r12). Leaf
       buffers placed in the middle of their registers and leaves across a bank split: see C8
   * - C3
     - 1,036 top ports met a partition pin with no buffer at the top, because no rows lay under the
       partitions.
     - medium
     - A 3.51 um strip of rows under the partitions holds a buffer within a few microns of each port,
       the lane clocks' included.
     - sign-off electrical, port buffers: passed in r19 and r20, with every port buffer kept through
       the ECO's repairs (4 egress outputs lost theirs in r17)
   * - C4
     - The partition's views were written in the functional mode, so the top's shift mode had no arc to
       the 32 chain ends and no hold check at the chain starts (``scan_in[31]`` -11.5 ps in flat timing).
     - medium
     - Each corner's shift view is written in a session of its own and its scan arcs join the
       functional view (``scripts/merge_views.py``).
     - sign-off constrained, shift mode (r17); flat timing of the shift mode (r16, r17). See C9 for
       the other pins' scan clock arcs
   * - C5
     - The static IR drop reached 5.08%: clusters of leaf clock and hold buffers at the bank channels'
       ends fed through 18 nm rails from M5 straps 5.4 um apart, and one feed point per rail in every
       40 um square on 1.6 um M9 straps.
     - high
     - 20 um bump pads on a 40 um grid, 2 um M8 and M9 straps, M5 straps at 2.7 um.
     - sign-off ir: 3.96% with M5 at 5.4 um (r17), 1.59% with M5 at 2.7 um (r18), 1.79% with the leaf
       buffers spread (r19), 2.02% on VDD at one spot of the release layout (r20, listed)
   * - C6
     - The ring master, released inside another block's packet on the chip ring, framed a data flit as a
       header, passed a fragment on and popped its pass queue while empty.
     - high
     - The ring node's guard at the master's input: the input is ignored up to the ring's next idle
       cycle after the reset.
     - top bench ``reset_cycles`` (fails with the guard taken out)
   * - C7
     - The sustained run injected 23.5 ns of skew where the specification requires 25 ns.
     - medium
     - The ``workload`` run injects exactly 25.0 ns between the leading and the trailing lane of each
       x4 port.
     - top bench ``workload``: 28 words, no slip, no timeout (r17)
   * - C8
     - Leaf buffers legalized at one end of a bank channel, and leaves whose registers lay on both
       sides of a bank, drove their registers over up to 57 um, and 420 clock pins missed 60 ps at TT.
     - medium
     - After the tree, a leaf across a gap of over 8 um is split into two copies of its buffer, and
       every leaf buffer further than 10 um from the middle of its registers goes there.
     - sign-off clocks, slew at TT (r20); estimated slew on r17's tree under 55 ps (r19)
   * - C9
     - The partition's merged view carried scan_clk arcs at the scan ports alone, so the top timed the
       other partition inputs in the shift mode from ``core_clk``, 300 ps early: flat timing missed
       hold at FF by up to 28.4 ps on the timestamp inputs.
     - medium
     - Every scan_clk arc of the shift view joins the functional view, and the top's repairs see the
       shift mode's checks at every partition pin.
     - flat timing at FF in the shift mode (r19, r20); sign-off slack in the shift mode (r20)
   * - C10
     - The top's shift-mode hold repair, run with the shift scenes alone, padded the egress select
       paths and left the egress outputs 118 ps short of setup.
     - medium
     - The top's shift-mode hold repair keeps the functional scenes loaded, and the ECO takes hold
       buffers out of every failing endpoint's worst path.
     - flow's final report and sign-off slack (r19, r20)
   * - C11
     - The register bridge's ``rsp_valid`` raised in every cycle of its return state survived the
       top's mutants, because the ring master drops a second response.
     - low
     - The top bench's ``crossbar`` run ends with queued accesses at every node with ``core_clk`` at
       64 ns, one response to each request.
     - top bench ``crossbar`` (fails on the mutant); ring node unit bench in ``make unit``
   * - C12
     - The top's registers arrived 50 ps after the egress registers (a mean of 604.8 ps at SS), and
       sign-off's port skew failed at every corner. ``core_clk`` reached the root multiplexer through
       a tree shared with the partition pins, and the tree builder balanced the top's registers
       against the partitions' own insertion.
     - high
     - The multiplexer and the partition pins get a buffer each at the port buffer, the tree builder
       balances no insertion of the views, the top's tree is padded as a whole at its root, and the
       ECO sets the egress registers 8 ps before the routed mean of the top's registers.
     - sign-off clocks, port skew: 6.9 ps at SS (r21), 8.4, 9.9 and 15.3 ps at SS, TT and FF (r22),
       8.6, 16.2 and 22.6 ps (r27)
   * - C13
     - A rail in a bank channel reached its M5 straps only 3.1 to 4.7 um from its end, and clock
       buffers at those ends dropped 2.02% (r20) and 2.59% (r21).
     - medium
     - Every M5 strap in a channel gets a copy 2.7 um to either side over the channel's rows.
     - sign-off ir: 1.34% on VDD and 1.30% on VSS (r21, r22), 1.56% and 1.38% (r27)
   * - C14
     - The crossing check takes the elastic-buffer pointers as synchronized buses but does not judge
       their coding. A pointer sent in binary steps up to six bits at once, and the other side can
       read a value that was never written, yet sign-off passes.
     - medium
     - An assertion on each side: ``write_gray`` and ``read_gray`` change in at most one bit per edge
       of their own clock.
     - every run of both benches; ``make unit`` faults ``write_gray_binary`` and ``read_gray_binary``
   * - C15
     - The register bridge's request fields and its answer cross as held data, and the crossing check
       does not judge whether they stay put. A request field loaded one ring cycle after the request
       rises, or an answer loaded one core cycle after the acknowledge, passes sign-off, and the
       other side can take a value that is changing.
     - medium
     - Assertions: the request fields do not change while ``request`` is high, up to the ring edge
       that sees the acknowledge, and the answer does not change while ``acknowledge`` is high, up to
       the core edge that sees the request fall.
     - every run of both benches; bridge unit bench in ``make unit`` with faults ``request_late`` and
       ``answer_late``
   * - C16
     - The lane bridge's occupancy sample is held data under a four-phase handshake. A sample that
       moves after its request rises can be taken half old and half new.
     - low
     - Assertion: ``sample`` does not change while ``sample_request`` is high, up to the lane edge that
       sees the acknowledge.
     - every run of both benches; ``make unit`` fault ``sample_late``
   * - C17
     - The spacing crosses with a toggle and no acknowledge. After a lane reset the core sends the
       spacing again, and a ``marker_spacing`` write that lands one to seven core cycles later changed
       ``spacing_hold`` and toggled again before the lane had taken the first toggle. One cycle apart,
       the lane can miss both toggles and keep its reset spacing. The new assertion stopped the elastic
       buffer unit bench at offsets 0 to 6 of its sweep.
     - medium
     - A send waits until seven core cycles have passed since the one before, and loads
       ``spacing_hold`` as it toggles. The lane takes a toggle within four lane cycles (4.82 ns at
       830.08 MHz - 100 ppm), which is less than eight core cycles. An assertion holds the value and
       the toggle for seven core cycles after each toggle.
     - lane ``reset_cycles`` (lane reset released in each core cycle after a spacing write), elastic
       buffer unit bench (spacing written in each core cycle after the release), every run of both
       benches; ``make unit`` fault ``spacing_late``
   * - C18
     - A reset of either side of the elastic buffer must stop the other side, and the crossing check
       does not judge reset-domain crossings. If a side's reset synchronizer lost the other side's
       reset, words would still be written into a buffer that the core side is emptying, or read from
       one that the lane side has emptied.
     - medium
     - Assertions, armed by the observing side's own reset: no word is written while the read side's
       reset is asserted, and nothing is read or presented while the write side's reset is asserted.
     - lane ``resets`` and ``reset_cycles``, top ``resets`` and ``deskew_late``; ``make unit`` faults
       ``write_flush_lost`` and ``read_flush_lost``
   * - C19
     - The bench reads ``lane_locked`` once, at the end of a lane reset. A lane in reset that still
       showed as locked in its first cycles would keep its bonded port armed.
     - low
     - Assertion: from the core edge after the lane reset is seen until it ends, ``lane_locked`` is low.
     - lane ``resets``, top ``resets`` and ``deskew_late``; ``make unit`` fault ``locked_in_reset``
   * - C20
     - A ring request taken while the node's core domain is in reset must get an error and no data.
       Without the bridge's core-down crossing the request would wait for the core and be answered
       with data after the reset.
     - low
     - Assertion: a response to a request taken while the core reset was asserted carries the error
       bit and data zero.
     - lane ``ring``, ``resets`` and ``reset_cycles``, top ``resets`` and ``reset_cycles``; bridge
       unit bench in ``make unit`` with fault ``core_down_ignored``
   * - C21
     - The lane bridge's spacing send term stuck at 1 sends the same spacing every eight core cycles
       and can hold a ``marker_spacing`` write back by up to seven. The lane still takes every value,
       so the partition's ports and the spacing assertion pass, and the mutant survives sign-off.
     - low
     - None in the design. The elastic buffer unit bench allows a toggle only for a write or for the
       resend after a lane or core reset, and each must be sent within seven core cycles.
     - elastic buffer unit bench; ``make unit`` fault ``unit-buffer-spacing_send``
   * - C22
     - After three marker misses the lane loses lock within the first words of a codeword. The
       gearbox found the cut only when the relock entry reached it, and padded about 66 groups while
       the relocked lane wrote a word every 1.78 core cycles: 7 slips, and the lock marker and the
       next flit came out incomplete.
     - high
     - The front end writes a break entry, bit 137 alone, on the word after a loss of lock, so the
       gearbox pads while the lane searches and drops the break entry.
     - lane ``relock``
   * - C23
     - The lane reset's synchronizer output, which falls at any moment of ``core_clk``, fed about 50
       gearbox registers, the read side's ``rd_valid`` into the gearbox's queue, and
       ``deskew_timeout`` into its 32-bit counter, through logic of different depth. A layout that
       delivers it at two edges leaves the gearbox's fill out of step with codeword starts, and every
       later codeword misframed, until a core reset.
     - high
     - One flop (``lane_flush``) registers the level; the gearbox flushes from it, the read side's
       reset synchronizer takes it with the core reset, and the read side's outputs are masked by it.
       The lane bridge registers its synchronized lane reset once.
     - ``make check-lane-reset`` on the RTL and ``make check-lane-reset-layout`` on the routed
       partition, with planted faults ``check-lane-reset-fault`` and
       ``check-lane-reset-layout-fault``
   * - C24
     - A hold that times out with the head and skid register both full reads its first word four
       core edges after ``near_full`` is seen. At the general crossing bound (677 ps) and the Gray
       bound (600 ps) the write side can see that read only after its fifth write past occupancy 28,
       and a word is lost: up to 236 of 300 timeouts slipped.
     - medium
     - ``near_full`` is held to 250 ps and the read pointer to 400 ps, which leaves 252 ps of the
       loop's 902 ps for clock skew (Fethiye-LCF specification, Sizes and margins).
     - ``make unit-timeout``, and ``unit-timeout-wide`` at the old bounds, which must slip
   * - C25
     - The lane bridge's high-water sample and its running maximum are lane-domain registers on the
       core reset only, and take the write side's occupancy, which the lane reset clears at any moment
       of ``rx_lane_clk``. A lane reset in the lane cycle of a sample can report a high-water mark up
       to the OR of the last occupancy and the running maximum, higher than either.
     - low
     - The occupancy goes through two lane-domain registers on the core reset ahead of the running
       maximum. A clear inside the first one's window leaves each bit at its old value or at zero,
       settled before the second takes it, so a sample is never above an occupancy that was held. A
       mask would have needed a lane-reset flag that rises before the occupancy clears, an order that
       no timing check holds. Release 1.4.
     - ``make check-lane-reset``, lane-domain rule: registers that the lane reset does not clear and
       that keep a value across it may take each source once, and each such capture loads one
       register bit of its domain. It failed before the mend (``wr_occupancy[5:0]`` into 12 bits of
       ``interval_max`` and ``sample``) and passes after it; planted faults
       ``check-lane-reset-lane-fault`` (the old form, one stage)
   * - C26
     - The register files' write pins take the write pointer, which the lane reset clears at any
       moment of ``rx_lane_clk``, and the write enable, whose terms it clears too. A write in the lane
       cycle of the assertion can go to an entry whose address holds only some of the pointer's bits,
       so an unread word can be overwritten. After the reset no entry is read, since both pointer pairs
       are empty. Before it the read side reads only until ``lane_flush`` rises and masks its outputs,
       so such a word reaches them only if the lane reset reaches ``lane_flush`` later than the write
       side by more than the register file's write-to-read time. The two are asynchronous paths that
       no timing check holds against each other.
     - low
     - Open, found while the lane-domain rule of C25 was written, which leaves the register files'
       pins out for this reason. A mend would give the write side a synchronous clear from the lane
       reset, so that the pointer changes only at clock edges.
     - none

Lesser points, each settled in the specification:

* An odd ``marker_spacing`` puts every other marker at bit 64. The entry's start flag carries its half.
* N that does not divide 128 locks within ``ceil(128/N)`` marker periods.
* Reset synchronizers are held inactive in shift mode.
* A reset of either side of the elastic buffer empties both pointer pairs, and lane configuration is
  sent again after a lane reset.
* The kit's macro models OR each write into the old contents and some have the wrong ports, so the
  project has its own macro models.
* Top wiring near the centre is about 2,250 horizontal wires. The crossbar strip is widened, not the
  channels, if global routing overflows.
* Lane inputs with a 0 ps minimum need hold delay at the fast corner.
