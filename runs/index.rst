Runs
====

One row for each run that decided something. Figures are at the SS corner with ideal clocks unless a
row says otherwise, and times are in ps. A run's record is the file named in its first column.
``signoff.csv`` is written by the sign-off command's ``--record`` (runs r13 and r14) and is not
edited by hand.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS core_clk
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area
   * - `r01 <r01_first_synthesis.rst>`_
     - lcf_lane
     - 53db5db
     - synthesis, N = 32
     -
     -
     -
     -
     -
     - 76,625 cells
   * - `r01 <r01_first_synthesis.rst>`_
     - lcf_lane
     - bddb138
     - synthesis, N = 8
     -
     -
     -
     -
     -
     - 74,488 cells
   * - `r02 <r02_first_placement.rst>`_
     - lcf_lane
     - 53db5db
     - placement
     - +20.9
     - 0
     - not run
     - not run
     - not run
     - 12,153 um2, 63%
   * - `r02 <r02_first_placement.rst>`_
     - fethiye_lcf
     - 53db5db
     - placement
     - -335.6
     - -172,499
     - not run
     - not run
     - not run
     - 55,215 cells, 70%
   * - `r03 <r03_placement_closure.rst>`_
     - lcf_lane
     - e80546a
     - placement, scan
     - +12.4
     - 0
     - not run
     - not run
     - not run
     - 74,881 cells, 12,922 um2, 68%
   * - `r03 <r03_placement_closure.rst>`_
     - fethiye_lcf
     - e80546a
     - placement, scan
     - -70.6
     - -158
     - not run
     - not run
     - not run
     - 80,716 cells, 68%
   * - `r05 <r05_first_partition_signoff.rst>`_
     - lcf_lane
     - d33c874
     - sign-off, both modes, SS, TT, FF
     - +4.2
     - 0
     - +44.8 SS, +11.2 FF; shift -45
     - 0
     - 0
     - 13,235 um2, 66%
   * - `r04 <r04_routing.rst>`_
     - lcf_lane
     - fc1f108
     - GDS and views
     - +2.2, routed
     - 0
     - +11.4 FF, shift +0.4 FF
     - 0
     - 0
     -
   * - `r04 <r04_routing.rst>`_
     - lcf_lane
     - ceaf5d6
     - GDS and views
     - -1.3, routed
     - -2.8
     - +8.6 FF, shift -5.9 FF
     - 0
     - 0
     -
   * - `r04 <r04_routing.rst>`_
     - fethiye_lcf
     - f027518
     - detailed routing, stopped
     - -28.4, global routes
     - -897
     - +15.0
     - 1
     - 11,730
     -
   * - `r04 <r04_routing.rst>`_
     - fethiye_lcf
     - e4f3096
     - global routing, failed
     - -14.5, clock tree
     - -33
     - -17.8 FF
     - 1,629
     - not run
     -
   * - `r06 <r06_partition_signoff_recorded.rst>`_
     - lcf_lane
     - f027518
     - sign-off, both modes, SS, TT, FF, recorded
     - +3.5
     - 0
     - shift -10.7 at FF
     - 0
     - 0
     - 20,832 um2 die, 12,085 um2 cells
   * - `r07 <r07_top_routed.rst>`_
     - fethiye_lcf
     - d437169
     - final database, no ECO stage
     - -9.4, routed
     - -42
     - +1.0 FF, shift +1.2 FF
     - 5
     - 0
     -
   * - `r07 <r07_top_routed.rst>`_
     - fethiye_lcf
     - e5d7b22, ECO stage of ff858a7
     - final database after the ECO stage
     - +4.5, routed
     - 0
     - +8.5 FF, shift +8.5 FF
     - 5
     - 0
     -
   * - `r07 <r07_top_routed.rst>`_
     - lcf_lane
     - 76d598f, 4d6c306
     - GDS and views after the ECO stage
     - +1.0, routed
     - 0
     - +14.9 FF, shift +9.9 FF
     - 0
     - 0
     -
   * - `r08 <r08_partition_signoff_pass.rst>`_
     - lcf_lane
     - 216a93e
     - sign-off, both modes, SS, TT, FF, recorded: SIGNOFF PASS
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r09 <r09_top_signoff.rst>`_
     - fethiye_lcf
     - 10e8749, configuration 45f9a11
     - sign-off, both modes, SS, TT, FF, stopped in DRC
     - +4.5, slack check passed
     - 0
     - +8.5 FF
     - 5
     - 0
     - 338,759 um2 die
   * - `r10 <r09_top_signoff.rst>`_
     - fethiye_lcf
     - e58f74c
     - sign-off, electrical, slack, gatesim, ir
     - +4.5, slack check passed
     - 0
     - +5.7 FF
     - 5
     - 0
     -
   * - `r11 <r11_top_whole_signoff.rst>`_
     - fethiye_lcf
     - d54e82a, layout of e58f74c
     - whole sign-off, both modes, SS, TT, FF: SIGNOFF FAIL (levels), 24 passed
     - +8.5, slack check passed
     - 0
     - +7.4
     - 5
     - 0
     - 338,758 um2 die
   * - `r13 <r11_top_whole_signoff.rst>`_
     - lcf_lane
     - ffd4657, layout of 216a93e
     - whole sign-off, both modes, SS, TT, FF, recorded: SIGNOFF PASS
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r12 <r11_top_whole_signoff.rst>`_
     - fethiye_lcf
     - abfda35, layout of 2385491 and fc3c3ff
     - whole sign-off, both modes, SS, TT, FF, recorded: SIGNOFF FAIL (clocks), 25 passed
     - +1.1, slack check passed
     - 0
     - +5.3
     - 1
     - 0
     - 338,758 um2 die
   * - `r14 <r11_top_whole_signoff.rst>`_
     - fethiye_lcf
     - 276227c, layout of r12
     - whole sign-off, both modes, SS, TT, FF, recorded: SIGNOFF OPEN, 25 passed, none failed
     - +1.1, slack check passed
     - 0
     - +5.3
     - 1
     - 0
     - 338,758 um2 die
   * - `r15 <r15_flow_library.rst>`_
     - both
     - 1734cd0 (top), f7cebc1 (partition)
     - per-level flow files, rebuilt to GDS: every DEF identical to r12's and r13's
     - as r12, r13
     - 0
     - as r12, r13
     - 0
     - 0
     - as r12, r13
   * - `r16 <r16_top_closure_trials.rst>`_
     - fethiye_lcf
     - 88f7019 (top3)
     - trial builds of the closure flow to GDS, flat timing, sign-off ir: 3.89% VDD
     - -11.3 (flow's timer after the ECO)
     - -976 at the final report
     - +4.2
     - 0
     - 510 (M8 and M9 spacing)
     - 341,942 um2 die
   * - `r17 <r17_closure_signoff.rst>`_
     - lcf_lane
     - 4431379, layout of r13 rebuilt
     - whole sign-off, both modes, SS, TT, FF, recorded: SIGNOFF PASS
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r17 <r17_closure_signoff.rst>`_
     - fethiye_lcf
     - a728e03, layout of 5d344ab
     - whole sign-off, both modes, SS, TT, FF, recorded: SIGNOFF FAIL (slack, clocks, electrical), ir open, 25 passed
     - +12.9
     - 0
     - -4.0 (shift, FF)
     - 0
     - 0
     - 341,942 um2 die
   * - `r18 <r17_closure_signoff.rst>`_
     - fethiye_lcf
     - da1c506, M5 at 2.7 um
     - to GDS; sign-off ir 1.59% VDD; electrical and slack
     - -6.1 (flow's timer), met in sign-off
     - -6.1
     - -6.6 (shift, FF)
     - 0
     - 0
     - 341,942 um2 die
   * - `r19 <r19_closure_layout.rst>`_
     - fethiye_lcf
     - e800c3e to 5e87a9a
     - closure trials to GDS; sign-off slack, electrical and ir, flat timing
     - +1.7 (flow's timer)
     - 0
     - +4.8 (flow's timer), met in sign-off
     - 0
     - 0
     - 341,942 um2 die
   * - `r20 <r19_closure_layout.rst>`_
     - lcf_lane
     - 37fbbf4 (clean checkout), judged at 3747df8
     - make signoff's layout, whole sign-off with --release: SIGNOFF PASS
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r20 <r19_closure_layout.rst>`_
     - fethiye_lcf
     - 37fbbf4 (clean checkout) with 3747df8 and 08cbd91, judged at 2306147
     - make signoff's layout, whole sign-off with --release: SIGNOFF FAIL (clocks, ir), 28 passed
     - +11.3
     - 0
     - +5.7
     - 0
     - 0
     - 341,942 um2 die
   * - `r21 <r21_clock_root_and_channel_straps.rst>`_
     - fethiye_lcf
     - a77bd99 (flow of b7dd93a without the straps at the channels' foot)
     - trial layout on r20's placement; sign-off clocks, slack, electrical and ir, flat timing
     - +3.6
     - 0
     - +5.0
     - 0
     - 0
     - port skew 6.9 ps; VDD 2.59% at a channel's foot
   * - `r21 <r21_clock_root_and_channel_straps.rst>`_
     - fethiye_lcf
     - b7dd93a
     - trial layout; sign-off ir, grid and lvs (clocks and drc stopped, run on the same layout in r22)
     - +7.1
     - 0
     - +3.1
     - 0
     -
     - VDD 1.34%, VSS 1.30%
   * - `r22 <r22_signoff.rst>`_
     - lcf_lane
     - 3aa351e (clean checkout)
     - make signoff with --record: SIGNOFF PASS, 28 checks; flat timing passed
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r22 <r22_signoff.rst>`_
     - fethiye_lcf
     - 3aa351e (clean checkout)
     - make signoff with --record: SIGNOFF PASS, 29 checks; flat timing passed
     - +1.9
     - 0
     - +0.8
     - 0
     - 0
     - 341,942 um2 die, 20,222 um2 cells
   * - `r23 <r22_signoff.rst>`_
     - fethiye_lcf
     - 7f5d8ed
     - r22's layout under the release bars: SIGNOFF FAIL, power, ir and levels stopped on the partition's report, removed by a partition run beside it; 26 checks passed
     - +1.9
     - 0
     - +0.8
     - 0
     - 0
     -
   * - `r24 <r24_release.rst>`_
     - lcf_lane
     - 454bb46 (clean checkout)
     - make signoff with --release on the layout that the checkout built, byte for byte r22's: SIGNOFF PASS, 29 checks; flat timing passed
     - +3.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,832 um2 die, 12,110 um2 cells
   * - `r24 <r24_release.rst>`_
     - fethiye_lcf
     - 454bb46 (clean checkout)
     - make signoff with --release, alone on the machine: SIGNOFF PASS, 30 checks; flat timing passed
     - +1.9
     - 0
     - +0.8
     - 0
     - 0
     - 341,942 um2 die, 20,222 um2 cells
   * - `r25 <r25_crossing_assertions.rst>`_
     - both
     - a46effd to 1d4bbb6
     - crossing assertions in both benches, the lane bridge's spacing fault fixed in the RTL, 11 planted faults in make unit
     -
     -
     -
     -
     -
     -
   * - `r26 <r26_spares_and_own_checks.rst>`_
     - lcf_lane
     - c94a3d0 to 893351a (trials)
     - spare cells; static drop 1.26% with M5 at 5.4 um, 0.91% at 2.7 um; pins kept from the clock pins, ring pins held south, core domain between the others in the chains, port buffers put back
     - +5.4
     - 0
     - +8.6
     - 0
     - 0
     -
   * - `r26 <r26_spares_and_own_checks.rst>`_
     - fethiye_lcf
     - c94a3d0 to 616314d (trials)
     - spare cells; 13 router violations at the partitions' clock and ring pins; hold -2.0 ps at SS with the ECO's 3 ps margin, +6.8 ps with 8 ps
     - +9.1
     - 0
     - +6.8
     - 0
     - 0
     -
   * - `r27 <r27_release_1_2.rst>`_
     - lcf_lane
     - 893351a (clean checkout)
     - make signoff with --record: SIGNOFF PASS, 29 checks; flat timing, scan shift (4 chains) and four-state runs passed
     - +6.5
     - 0
     - +8.8
     - 0
     - 0
     - 20,832 um2 die, 12,142 um2 cells
   * - `r27 <r27_release_1_2.rst>`_
     - fethiye_lcf
     - 893351a (clean checkout)
     - make signoff with --record: SIGNOFF FAIL, 29 checks passed, faults failed on two entries without the top's chain file; flat timing, scan shift (36 chains) and four-state runs passed
     - +19.1
     - 0
     - +7.7
     - 0
     - 0
     - 341,942 um2 die, 20,843 um2 cells
   * - `r28 <r27_release_1_2.rst>`_
     - fethiye_lcf
     - 99c6b93 (r27's checkout)
     - the top's sign-off again on r27's layout: killed for want of memory after 413 s beside the partition's release run, no verdict; the faults check alone then passed, 3 of 3
     -
     -
     -
     -
     -
     -
   * - `r29 <r29_lane_fixes_release_1_3.rst>`_
     - lcf_lane
     - f54b9a0
     - make signoff-level with --record: SIGNOFF PASS, 29 checks; flat timing, scan shift (4 chains) and four-state runs passed
     - +3.7
     - 0
     - +6.8
     - 0
     - 0
     - 20,832 um2 die, 12,130 um2 cells
   * - `r29 <r29_lane_fixes_release_1_3.rst>`_
     - fethiye_lcf
     - 68e28d5
     - make signoff-level with --record: SIGNOFF PASS, 30 checks; flat timing, scan shift (36 chains) and four-state runs passed
     - +18.5
     - 0
     - +7.1
     - 0
     - 0
     - 341,942 um2 die, 20,236 um2 cells
   * - `r30 <r30_release_1_3.rst>`_
     - lcf_lane
     - cbaef48
     - make signoff-level with --release on r29's layout: SIGNOFF PASS, 30 checks, record 16 of 16; flat timing, scan shift (4 chains) and four-state runs passed; DRC seeds 2 and 3 passed
     - +3.7
     - 0
     - +6.8
     - 0
     - 0
     - 20,832 um2 die, 12,130 um2 cells
   * - `r30 <r30_release_1_3.rst>`_
     - fethiye_lcf
     - 29d367f
     - make signoff-level with --release on r29's layout: SIGNOFF PASS, 31 checks, record 17 of 17; flat timing, scan shift (36 chains) and four-state runs passed; make handoff: 18 of 18 views read back
     - +18.5
     - 0
     - +7.1
     - 0
     - 0
     - 341,942 um2 die, 20,236 um2 cells
   * - `r31 <r31_high_water_release_1_4.rst>`_
     - lcf_lane
     - 0f1e326
     - make signoff-level with --record on the high-water mend: SIGNOFF PASS, 29 checks; flat timing, scan shift (4 chains) and four-state runs passed; --release with the bench of 8e6c686: SIGNOFF PASS, 30 checks, record 16 of 16
     - +3.8
     - 0
     - +9.4
     - 0
     - 0
     - 20,832 um2 die, 12,190 um2 cells
   * - `r31 <r31_high_water_release_1_4.rst>`_
     - fethiye_lcf
     - 0edd8b3
     - first layout 2.2 ps short at egress_tdata[54] after the ECO; second, with hold buffers taken off failing paths in each sizing round: make signoff-level with --record, SIGNOFF PASS, 30 checks; flat timing, scan shift (36 chains) and four-state runs passed; --release: SIGNOFF PASS, 31 checks, record 17 of 17
     - +16.7
     - 0
     - +2.6
     - 0
     - 0
     - 341,942 um2 die, 20,179 um2 cells
