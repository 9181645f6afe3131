r02: first placement of both levels
===================================

Both levels were synthesized, floorplanned and placed at full size from the make flow, the top
with eight copies of the placed partition's abstract. Clocks are ideal and port budgets count from
the clock port.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - WNS
     - TNS
   * - lcf_lane
     - core_clk
     - +20.9
     - 0
   * - lcf_lane
     - rx_lane_clk
     - +347.7
     - 0
   * - lcf_lane
     - reset recovery
     - +208.2
     - 0
   * - fethiye_lcf
     - core_clk
     - -335.6
     - -172,499
   * - fethiye_lcf
     - reset recovery
     - -226.7
     - -14,074
   * - fethiye_lcf
     - egress_tready to the output register
     - -174.2
     -

The partition came out at 100.4 x 198.7 um at 61.4% starting utilization, and the top at
886.7 x 349.1 um (2.54:1). The partition's worst path is the solver's length sign into its overflow
flag, with 20.9 ps to spare.

Diagnosis at the top
  * Each reader engine captured bank read data from four pairs up to 350 um away in the same cycle
    (``u_pair_7.u_bank_a`` to ``u_reader_1``, -336 ps).
  * One synchronized core reset reached about 14,000 flops across the die in one cycle (-227 ps of
    recovery).
  * ``egress_tready`` reached the enable multiplexers of all 1,160 output flops through about 480 ps of
    buffers, after its 305 ps input delay.

Fixes that followed
  A register stage next to each bank pair before the engines, a reset synchronizer for each region of
  the top, and an egress output of two alternately loaded registers behind 2:1 multiplexers, whose
  replicated select flops are the only loads of ``egress_tready``. The results are in the next run.
