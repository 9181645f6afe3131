r08: the partition signed off
=============================

The partition was built by the make flow at commit 216a93e, through the ECO stage, GDS and its views,
and judged by ``make signoff LEVEL=lcf_lane THREADS=4 SIGNOFF_ARGS=--record``, which runs
``signoff run signoff/lcf_lane.toml --record`` in both modes at SS, TT and FF and then flat timing.
At later commits the partition's synthesis ran again after an include line was added to its make settings, and its netlist and every later stage came out unchanged. The sign-off command took
46 minutes and wrote ``signoff.csv``.

The verdict was SIGNOFF PASS, with 27 checks passed. Lock, frozen, antenna, rebuilt, levels, faults
and record had nothing to judge in that build folder; lock was not found from there, and
``signoff run signoff/lcf_lane.toml --only lock`` from the repository passes. Flat timing passed in all
four sessions. The lines are in ``reports/r08_lcf_lane_signoff.txt`` and
``reports/r08_lcf_lane_flat_ss_func.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +3.9 ps
   * - hold slack
     - +9.8 ps
   * - core_clk from the partition pin, SS
     - 222.0 to 242.5 ps, 20.4 ps skew
   * - rx_lane_clk from the partition pin, SS
     - 159.2 to 172.8 ps, 13.6 ps skew
   * - Gray pointer buses
     - 167.7 ps at most, 11.4 ps skew
   * - SLVT share
     - 3.3%
   * - cells after synthesis
     - 74,875
   * - cell area and die
     - 12,110 um2 in 20,832 um2
   * - power at TT
     - 79.4 mW
   * - signal wire
     - 448,380 um

What the sign-off notes leave out
  * The register files have a typical view only, so paths through them are estimates.
  * The rtl check compares with scan_en at 0 and without the scan outputs, and 320 of 31,226 compare
    points (Chien search sums) rest on 20,000 random cycles instead of a proof.
  * DRC ran on 47 of the die's 231 windows, and 20,105 markers in 13 rules that stock blocks also
    break are not judged.
  * Three mutants survive without failing the check: a stuck condition in the lane bridge's sample
    handshake and two registers that are never reset (a synchronizer stage of the write pointer and a
    Forney flag).
