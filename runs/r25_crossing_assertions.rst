r25: assertions for what the crossing check leaves to the benches
=================================================================

Sign-off's crossing check finds every synchronizer, reset synchronizer and qualified crossing, but it
does not judge Gray coding, data stability or reset-domain crossings. r25 adds simulation assertions
for these to the RTL of the three modules that hold the partition's and the top's crossings, runs
them in both levels' benches, and keeps a planted fault for each in ``make unit``. One of them found a
fault in the lane bridge's spacing crossing, which is fixed in the RTL.

The assertions use the form of the elastic buffer's existing check: two simulation-only registers
arm them on the second clock edge after a reset has been seen, and each is a concurrent assertion
with ``disable iff`` on that arming. The properties are plain expressions with ``$past`` and
``$countones``, which Verilator and the Yosys front end of the formal and mutant checks both read. A
check of what one side's reset must stop at the other side is armed by the observing side's own
reset, since the flush of the elastic buffer also resets the arming of its pointer checks.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - module
     - property, on the clock of its source
     - message
   * - ``lcf_elastic_buffer``
     - ``write_gray`` changes in at most one bit per ``wclk`` edge
     - elastic buffer: write_gray changed in more than one bit
   * - ``lcf_elastic_buffer``
     - ``read_gray`` changes in at most one bit per ``rclk`` edge
     - elastic buffer: read_gray changed in more than one bit
   * - ``lcf_reg_bridge``
     - ``hold_write``, ``hold_addr`` and ``hold_wdata`` do not change at any ring edge at which
       ``request`` is high, the edge that sees the acknowledge included
     - register bridge: held request changed before the acknowledge was seen
   * - ``lcf_reg_bridge``
     - ``answer_error`` and ``answer_rdata`` do not change at any core edge at which
       ``acknowledge`` is high, up to the edge that sees the request fall
     - register bridge: answer changed before the request fell
   * - ``lcf_lane_cdc``
     - ``sample`` does not change at any lane edge at which ``sample_request`` is high
     - lane crossing: occupancy sample changed while its request was up
   * - ``lcf_lane_cdc``
     - ``spacing_hold`` and ``spacing_toggle`` do not change in the seven core cycles after a toggle
     - lane crossing: spacing_hold or its toggle changed before the lane took the last update
   * - ``lcf_elastic_buffer``
     - no word is written while the read side's reset (``rrst_n``) is asserted
     - elastic buffer: word written while the read side is in reset
   * - ``lcf_elastic_buffer``
     - nothing is read and ``rd_valid`` is low while the write side's reset (``wrst_n``) is asserted
     - elastic buffer: read side active while the write side is in reset
   * - ``lcf_lane_cdc``
     - ``lane_locked`` is low from the core edge after the lane reset is seen
     - lane crossing: lane_locked high during the lane reset
   * - ``lcf_reg_bridge``
     - a response to a request taken while the core reset was asserted carries the error bit and
       data zero
     - register bridge: request taken in core reset answered without an error

The request and answer of the register bridge and the occupancy sample close on a synchronized
acknowledge that their source sees, so each window runs from the launch to the source edge that sees
it. The spacing has no acknowledge. The lane takes a toggle within four lane cycles (one to resolve,
two synchronizer stages and the load), 4.82 ns at 830.08 MHz - 100 ppm, which is less than eight core
cycles, so the source's window is seven core cycles. The search for other Gray-coded buses found
none: ``event_toggle`` carries three independent toggles, and the ring master's ``dropped_toggle``
is one bit.

Spacing fault
-------------

After a lane reset the core sends the spacing again as soon as the release reaches the core side. A
``marker_spacing`` write that lands one to seven core cycles later changed ``spacing_hold`` and
toggled ``spacing_toggle`` back before the lane had taken the first toggle. Where the two toggles are
one core cycle apart (0.68 ns against a lane period of 1.2 ns) the lane can miss both and keep its
reset spacing, and a load between them can take a value that is changing. The partition bench's sweep
stepped the lane reset's assertion across a write, not the write across the reset's end, so it never
met this case.

The elastic buffer unit bench now writes the spacing in each core cycle after the release has
reached the core side. On the RTL before the fix the new assertion stopped it at offset 0::

    [6278304000] %Error: lcf_lane_cdc.sv:242: Assertion failed in lcf_elastic_buffer_tb.u_cdc: lane
    crossing: spacing_hold or its toggle changed before the lane took the last update

With the assertion's stop turned off, offsets 0 to 6 failed it and 7 to 9 passed. The lane still
ended with the written spacing at every offset of that run, at the lane clock phases that it met.

The partition bench's ``reset_cycles`` run now also releases the lane reset in each of 16 core cycles
after a spacing write's last flit, and the lane must lock and keep lock at the new spacing. In a build
with a print on the wait, a send waited at 13 of the 16 steps. On the RTL before the fix the run stops
on the same assertion at the second step::

    [158604000] %Error: lcf_lane_cdc.sv:242: Assertion failed in lcf_lane_tb.dut.u_lane_cdc: lane
    crossing: spacing_hold or its toggle changed before the lane took the last update

A send now waits until seven core cycles have passed since the one before. An update or resend that
comes earlier is remembered and sent then, and ``spacing_hold`` is loaded from the spacing register as
the toggle changes. When nothing is waiting, a write is sent in the same cycle as before. The unit
bench's spacing register model now returns to its reset value on the core reset, as the lane
registers do, because the resend after a core reset now loads it. This change adds four registers to
the partition, so both levels must be synthesized again.

Reset-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - crossing, reset asserted alone
     - bench runs that check the other side
     - assertion
   * - ``core_rst_n`` into the lane domain: the elastic buffer's write side
       (``u_core_reset_sync.stage[1]`` to ``u_write_reset_sync``)
     - lane ``resets`` and ``reset_cycles`` (core reset in each core cycle after a deskew release),
       top ``resets``. Records are checked again only after the lane is set up anew, so no run sees
       the write side during the reset.
     - new: no word written while the read side is in reset
   * - ``core_rst_n`` into the lane domain: the status crossings (``u_status_reset_sync``)
     - lane ``resets`` (loss of lock, marker miss and slip counters zero after the core reset),
       lane ``reset_cycles`` (high-water mark read after each of 44 core resets)
     - none added, the counters are checked at the ports
   * - ``core_rst_n`` into the ring domain: ``u_reg_bridge.core_down``, at both levels
     - lane ``ring``, ``resets`` and ``reset_cycles``, top ``resets`` and ``reset_cycles``: accesses in
       core reset answered with an error, nothing written
     - new: a request taken in core reset gets an error and no data
   * - ``rx_rst_n`` into the core domain: the elastic buffer's read side
       (``u_lane_reset_sync.stage[1]`` to ``u_read_reset_sync``)
     - lane ``resets`` and ``reset_cycles``: records after the reset are checked, with a margin for
       the words in flight. Top ``deskew_late``: partners in a bonded port carry on.
     - new: nothing read or presented while the write side is in reset
   * - ``rx_rst_n`` into the core domain: ``lane_running`` in ``lcf_lane_cdc``
     - lane ``resets`` (``lane_locked`` low at the end of the reset), top ``resets`` and
       ``deskew_late`` (port disarmed)
     - new: ``lane_locked`` low from the cycle after the reset is seen
   * - ``rx_rst_n`` into the core domain: the spacing resend
     - lane ``reset_cycles`` (lane reset asserted in each core cycle of a spacing update, and released
       in each core cycle after one), elastic buffer unit bench (spacing written in each core cycle
       after the release)
     - the spacing stability assertion above
   * - ``rx_rst_n`` into the core domain: the gearbox (``u_lane_reset_core_sync``)
     - lane ``resets`` and ``reset_cycles``: the codeword cut by the reset is counted incomplete and
       the sequence restarts
     - none added, the records are checked at the ports
   * - ``ring_rst_n`` into the core domain, through the bridge's request, at both levels
     - lane ``resets`` (ring reset in each ring cycle of a write), lane and top ``reset_cycles``:
       the register holds the old or the written value and no response follows the reset
     - none added; the held request assertion covers the access that completes
   * - ``core_rst_n`` into the ring domain at the top: the ring master's drop toggle
       (``u_count_reset_sync``)
     - top ``resets``: counters read after the core reset
     - none added
   * - pin resets into each partition (scheme other at the top)
     - every run of the top bench, with the partition's own assertions inside each lane
     - all of the partition's assertions above

Planted faults
--------------

Each fault is an entry of ``formal/mutate.py``, built in place of its RTL file by a target
``unit-assert-NAME`` in ``make unit``. The target passes only when the run stops, prints no PASS line
and prints the assertion's own message. The clean targets ``unit-buffer`` and ``unit-bridge`` run the
same benches on the RTL and must pass. Each target took 5 to 10 s.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - target
     - change
     - first failing line
   * - ``write_gray_binary``
     - ``write_gray`` sent in binary
     - ``[11442000] ... u_dut: elastic buffer: write_gray changed in more than one bit``
   * - ``read_gray_binary``
     - ``read_gray`` sent in binary
     - ``[13220000] ... u_dut: elastic buffer: read_gray changed in more than one bit``
   * - ``request_late``
     - request fields held one ring cycle after the request rises
     - ``[66000] ... u_dut: register bridge: held request changed before the acknowledge was seen``
   * - ``answer_late``
     - answer held one core cycle after the acknowledge rises
     - ``[62000] ... u_dut: register bridge: answer changed before the request fell``
   * - ``sample_late``
     - occupancy sample taken one lane cycle after its request rises
     - ``[19874000] ... u_cdc: lane crossing: occupancy sample changed while its request was up``
   * - ``spacing_late``
     - ``spacing_hold`` loaded one core cycle after its toggle
     - ``[7797000] ... u_cdc: lane crossing: spacing_hold or its toggle changed before the lane took
       the last update``
   * - ``write_flush_lost``
     - the write side's reset synchronizer without the read side's reset
     - ``[4793149000] ... u_dut: elastic buffer: word written while the read side is in reset``
   * - ``read_flush_lost``
     - the read side's reset synchronizer without the write side's reset
     - ``[4068135000] ... u_dut: elastic buffer: read side active while the write side is in reset``
   * - ``locked_in_reset``
     - ``lane_locked`` without ``lane_running``
     - ``[4068813000] ... u_cdc: lane crossing: lane_locked high during the lane reset``
   * - ``core_down_ignored``
     - the ring side no longer sees ``core_down``, so a request waits for the core
     - ``[5222000] ... u_dut: register bridge: request taken in core reset answered without an error``

The register bridge got a unit bench of its own, because the ring node never changes its request
fields while the bridge is busy. The bench drives noise on the request fields outside ``req_valid``
and on the read data outside ``reg_valid``, so a late load shows. It runs random accesses at two clock
ratios, accesses in core reset, and core and ring resets in each ring cycle of an access.

Results
-------

All runs are on the RTL with the spacing fix, each with an ``--out`` folder of its own. The release
run r24 is the reference. The top's mutants and coverage ran at ``-j 2`` beside other work::

    signoff run -j 4 signoff/lcf_lane.toml --only bench --out build/check/lane_bench
    signoff run -j 4 signoff/fethiye_lcf.toml --only bench --out build/check/top_bench
    signoff run -j 1 signoff/lcf_lane.toml --only design --out build/check/lane_design
    signoff run -j 1 signoff/fethiye_lcf.toml --only design --out build/check/top_design
    signoff run -j 4 signoff/lcf_lane.toml --only mutants,coverage --out build/check/lane_mc
    signoff run -j 2 signoff/fethiye_lcf.toml --only mutants,coverage --out build/check/top_mc
    make unit
    make formal

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - ``lcf_lane`` r24
     - ``lcf_lane`` r25
     - ``fethiye_lcf`` r24
     - ``fethiye_lcf`` r25
   * - ``--only bench``
     - 15 of 15
     - 15 of 15
     - 19 of 19
     - 19 of 19
   * - bench runs, wall time in all
     - 29.5 s
     - 33.5 s
     - 41.4 s
     - 36.3 s
   * - ``--only design``
     - pass
     - pass
     - pass
     - pass
   * - mutants, all
     - 29 of 30
     - 29 of 30
     - 27 of 30
     - 28 of 30
   * - mutants, control
     - 19 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - coverage, lines
     - 99.857 %
     - 99.864 %
     - 99.672 %
     - 99.682 %
   * - coverage, branches
     - 99.269 %
     - 99.291 %
     - 99.030 %
     - 99.050 %

The assertions held in every run of both benches, before and after the spacing fix. The partition's
runs take 3.4 s longer with the new sweep in ``reset_cycles`` (14.2 s against 10.8 s). Wall times move
by a few seconds with the load on the shared machine: the top's runs took 43.7 s in one run of r25. The lane's
mutants and coverage were run again after that sweep was added and gave the same figures. The top's bench
runs the partition's RTL in all eight lanes, so each lane assertion runs eight times over there.

The lane's control sample lost one caught mutant. Its draw now takes a mutant in the new spacing
logic in place of a caught one in the ring node::

    note: survivor 104 (control): rtl/lcf_lane_cdc.sv:186: 'send_wanted | spacing_update |
    (resend & lane_running)' stuck at 1, in the logic of u_lane_cdc.send_wanted

With that term stuck, the spacing is sent every eight core cycles whether or not it changed. The lane
then loads the same value again and again, and a written spacing reaches it up to seven core cycles
later than it would. The interface gives no bound tighter than the next marker period, so no test at
the partition's ports can tell the two apart. The top's sample no longer draws the old ``spacing_hold``
survivor, whose code the fix removed, and catches the mutant drawn in its place.

``make unit`` passed in 2 min 15 s at ``-j 2`` (the decoder and ring node targets as before, the two
clean benches and the ten faults). ``make formal`` on the elastic buffer's proofs passed with the new
assertions in the RTL. The ``spacing_hold`` proof was retired: the survivor that it proved equal no
longer exists, and the same change on the new RTL (``spacing_hold`` loaded every cycle) is reported
different, since a send that waits can then see the value move.

Before the spacing fix, the synthesis front end's reference netlists of the three modules were
compared with and without the assertions and were identical, so the assertions and their arming
registers leave no logic behind.

What failed or was not checked
------------------------------

* The lane's control mutants fell from 19 to 18 of 20, with the survivor above. It stays listed.
* The spacing fix was not taken through synthesis and layout, so gate simulation, equivalence, the
  crossing check and timing were not run on it. Both levels need a new build and sign-off run. The
  qualified crossing of ``spacing_hold`` keeps its lane-side load on the synchronized toggle.
* The spacing window rests on the lane clock's slowest rate in the specification. No bench runs a
  lane clock slower than 830.08 MHz - 100 ppm.
* The assertions run in RTL simulation only. In the top's gate-level runs the top's own bridge is a
  netlist and carries none. The partitions there are RTL, and their assertions run from the first
  clock edge after a reset, as the existing ones do.
* A ring reset alone, and the core reset's effect on the lane's status crossings and on the ring
  master's drop toggle, got no new assertion. The benches check them at the ports, as the table says.

Spacing send survivor
---------------------

The lane's control survivor, the spacing send term stuck at 1, now has a test in the elastic buffer
unit bench. At every core edge the bench keeps what the bridge still owes the lane: a
``marker_spacing`` write, or the resend at the first core edge that sees the lane running after a lane
or core reset. ``spacing_toggle`` may change only while one of these is unsent, and each must be sent
within seven core cycles, the longest that a send can wait for the one before. On the RTL the bench
counts 26 sends with a longest wait of 7 core cycles, which the sweep of writes after the lane reset
reaches at offset 0.

The target ``unit-buffer-spacing_send`` in ``make unit`` builds the mutant from its entry in
``formal/mutate.py`` and passes only when the bench prints FAIL and the check's message and no PASS.
The mutant sends at the first core edge after the core reset, before the lane is running, and the
bench reports it at the next edge and at every later send without a cause (2,032 errors)::

    ERROR 5763000: spacing toggle changed with no spacing write and no reset to resend

With the bench from before the check, the target reported the mutant as not caught. The bound was
seen to fail on two changes that were built by hand and not kept: a write dropped while a send waits,
and a send that waits eight core cycles. Each gave ``spacing write or resend not sent within 7 core
cycles``. The bench exits with status 0 even when it fails, because its ``$fatal`` runs in a final
block after ``$finish``, so the target judges the FAIL line and not the exit status.

``make unit`` passed in 2 min 33 s at ``-j 2`` beside other work on the machine. The new target
takes 12 s alone. Sign-off's mutant check was not run again. It judges mutants with the
partition bench, so this mutant still survives there and the lane's control figure stays 18 of 20.
