r26: spare cells, the own checks in make signoff, and the partition's grid and pins
===================================================================================

Release 1.2 adds spare cells to both levels and runs the scan shift and four-state simulations of
each level's final netlist inside ``make signoff``. r26 is the set of trial layouts and checks that
led to the layouts of the release run (r27). The trials were built stage by stage in a build folder
of their own, at eight threads, from the commits named below.

Spare cells
-----------

Each level gets groups of 18 cells, created after global placement next to a register of the logic
that they serve and legalized with the rest (integration notes, Spare cells): 40 groups (720 cells)
in the partition and 44 (792) at the top, commit c94a3d0. The floorplan check keeps the 80 spare
flops of the partition and the 88 of the top off the chains.

The first trial partition (RTL before the lane bridge fix) passed every check of a whole sign-off
run but one, among them structure, equivalence, rtl, placement, gatesim and slack, so the spares
need no entry in the configuration. The top, laid out with spares on that partition's views, gave
more slack than release 1.1 in sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r22)
     - first trial with spares
   * - partition setup, hold
     - +3.9 ps, +9.8 ps
     - +4.6 ps, +0.0 ps (``timestamp[7]`` in the shift mode at FF)
   * - top setup, hold
     - +1.9 ps, +0.8 ps
     - +15.0 ps, +4.9 ps
   * - partition static drop, VDD and VSS
     - 1.06%, 0.92%
     - 1.26%, 1.20% (failed, limit 1.2%)
   * - partition power at TT
     - 79.4 mW
     - 80.0 mW

Partition grid
--------------

The trial's worst drop lay at ``clkbuf_leaf_60`` (57.1, 72.1 um), under the elastic-buffer macros.
The cells of that area barely changed, but the tree was built again on the new placement, with
BUFx16f leaf buffers at (56.5, 72.1) and (57.0, 76.4) um, and the current on the M1 rails of the 15 um
square around the point rose by half (the sum over the rail segments of sign-off's current map). With M5 straps every 5.4 um a rail end lies up to 2.7 um from its strap, and the
cluster drew its current along that length of 18 nm rail. The straps now come every 2.7 um over the
whole core (commit 120c3b2). The second trial, with the lane bridge fix as well, gave 0.91% on VDD
and 0.92% on VSS, now worst at an elastic-buffer macro, and routed with no violation.

Pins beside the clock pins
--------------------------

The lane bridge's four new registers moved the partition's pins, and the pin placer put
``trace_data[51]`` on the M5 track next to ``core_clk``. At the top the clock's wire keeps a wider
spacing, and the router left 13 violations after its last round (``route.log``)::

    Violations left: 8 Metal Spacing on M5, 2 Lef58EolKeepOut on M2, 2 Lef58EolKeepOut on M4, ...
    routing: 13 router violations left after call 3, 11 nets at them routed again

Eight of them sit at the same place of every partition, 0.024 um from the clock pin, and the ECO
stopped on 11 open nets. The first clean-checkout run of release 1.2 (commit 3063e46) was stopped
before its top reached the same place. The pins of
the partition now keep 0.5 um from both clock pins (commit 8eae92a). The partition's reroute after
its ECO then left three ``timestamp`` inputs 0.3 ps short of setup in the flow's final report, so the
partition's ECO now has one round of sizing, which took them to +0.3 ps.

Ring pins
---------

The second clean-checkout run of release 1.2 (commit 301ae2d) stopped at the top's ECO on two open
nets. With the pin keep-out the pin placer had moved the partition's 36 ring pins from 23.8 to 39.7
um on the side edges (release 1.1) to 151.9 to 166.0 um. In the channels between the partitions the
top's router left ``ring_rst_n`` of ``u_lane_4`` and ``u_lane_5`` and one ``ring_in_data`` bit of
``u_lane_0`` unrouted beside their pins::

    Violations left: 6 Lef58EolKeepOut on M4.
    routing: 4 router violations left after call 3, 2 nets at them routed again

The ring pins are now held to 20 to 42 um on both side edges, where release 1.1 had them and the ring
node is placed.

Scan order across the partition's clocks
----------------------------------------

With the ring pins in the south, the partition's flow ended 217.5 ps short of setup on one
``ring_clk`` endpoint, the scan input of ``u_reg_bridge.hold_wdata[5]``. Chain 0 went from the lane
domain straight into the ring domain, and its lockup latch, clocked by ``rx_lane_clk``, fed that
flop's scan input. The functional mode has no exception between the lane and ring clocks, since no
functional path joins them, so the timer took the nearest pair of their edges, 0.8 ps apart::

    Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by rx_lane_clk)
    Endpoint: u_reg_bridge.hold_wdata[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                         -217.5   slack (VIOLATED)

Release 1.1 had the same change of domain, but into a reset flop, whose scan multiplexer is an AO22
in front of its D pin, which the functional mode's ``scan_en`` of 0 turns off. An SDFH flop's scan
input has no such condition. The chains now put the core domain between any two others (commit
listed in the index), so every change of domain is one that the constraints bound, and the flow's
final report meets every group (core_clk setup +3.0 ps, hold +7.6 ps at FF in the shift mode).

Top hold
--------

The top laid out on that partition met setup by 1.7 ps in sign-off's slack check but missed hold at
SS by 2.0 ps, at two scan inputs of the egress registers (``u_reader_0.land_data[339]`` into
``u_egress.out_data[1867]``), in both modes. The ECO had repaired them to its margin of 3 ps, and
sign-off's extraction judged them 5.3 ps worse than the ECO's. The top's ECO now repairs every end
under 8 ps to 8 ps (commit 616314d), which took about a hundred ends of the flow's final report.
The trial top then passed sign-off's slack check with +9.1 ps of setup and +6.8 ps of hold (FF),
and its power and electrical checks.

Port buffers of the partition
-----------------------------

The third clean-checkout run (commit 616314d) laid out both levels, and the partition's sign-off
failed one check::

    FAIL  electrical   12 of 13 items passed, 397 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: lane_index[0], lane_index[1], lane_index[2]

The repairs before the ECO had taken out those ports' buffers, and the partition's ECO, unlike the
top's, did not put port buffers back. It now does (commit 893351a): six were put back and all 381 kept
(the message of commit 893351a gives 387 in error), and the partition's electrical check passed on the trial. The run was stopped before the top's
sign-off.

Own checks
----------

``make signoff`` runs the scan shift simulation and the four-state simulation on each level's final
netlist, beside the sign-off command (commit e1af227). The scan shift ran in Verilator before. At
the top Verilator had not finished compiling after 20 minutes, holding 9.6 GB, and that run was
stopped. In the four-state simulator the shift took 10 s for the partition and 19.5 minutes for the
top (release 1.1's layouts), and the four-state run 5 s and 28 s.

Each own check has a planted fault in the sign-off configurations. At the partition, sign-off's
``faults`` check first failed two of four, because its copy of the project lacked the floorplan DEF
that the floorplan check reads (``the command fails without the fault``). With the file listed under
``needs`` all four were caught, in 56 s:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - caught by
   * - ``scan_tied_input``
     - scan shift (``--plant-fault``)
     - ``SCAN FAIL``
   * - ``xprop_unknown_input``
     - four-state run (``+plant_x``)
     - ``lcf_lane xprop: failed``
   * - ``flat_timing_gray``
     - flat timing (``FLAT_FAULT=gray``)
     - ``FLAT TIMING FAIL``
   * - ``floorplan_moved_pin``
     - floorplan check on the final DEF, with the first signal pin moved to the opposite edge
     - ``floorplan checks failed``

The top's configuration lists the same faults but the scan shift, which is too long to repeat in
every sign-off run. Its planted fault was run by hand on release 1.1's layouts with ``make scan-sim
LEVEL=fethiye_lcf STAGE=final SCAN_SIM_ARGS=--plant-fault`` and failed, as it must, in 18.5 minutes::

    planted fault: scan input of u_pair_2.read_data[349]$_DFF_P_ tied low
    chain scan_in[32] to scan_out[32]: 6009 flops, 1 lockup latches, 126 of 256 bits wrong
    SCAN FAIL: 1 chains

Not checked here
----------------

The trial top was laid out on the partition before its port buffers were put back. The top of the
fourth clean-checkout run (r27), on the final partition, is the first full sign-off of that pair.
