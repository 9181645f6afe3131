r05: first whole sign-off run of the partition
==============================================

The partition was built by the make flow at commit d33c874 (synthesis, scan, placement, clock tree,
routing, GDS) and then judged by ``signoff run -j 4 signoff/lcf_lane.toml`` in both modes at SS, TT
and FF. The run took 41 minutes. Its lines are in ``reports/r05_lcf_lane_signoff.txt``.

24 checks passed, among them the benches, coverage, mutants, gate simulation, equivalence, the RTL
and structure checks, routing, DRC, LVS, the power grid, IR drop, power and the clocks. Four failed.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - diagnosis
     - fix
   * - crossings
     - 10,167 crossings with no entry
     - the configuration listed no crossing yet
     - every crossing listed by scheme in commit 77395fa
   * - electrical
     - 26 ports meet logic with no buffer between
     - the flow buffered only the ports that repair chose
     - a buffer at every port, clocks and test inputs included, in commit a45bf92
   * - slack
     - shift mode: hold from ``scan_in[3]`` -45 ps at SS, removal from ``ring_rst_n`` to its
       synchronizer -53 ps at SS, with the same paths at TT and FF
     - the flow repaired hold in the functional mode only
     - shift-mode hold repair in the clock-tree step (in progress)
   * - record
     - no ``runs/signoff.csv`` yet
     - first run
     - the next whole run is made with ``--record``

Routed figures of this build, from the flow's own final reports at SS: core_clk setup +4.2 ps and
hold +44.8 ps, rx_lane_clk setup +320.3 ps; at FF core_clk hold +11.2 ps. core_clk insertion 191 to
207 ps with 16.7 ps of skew, rx_lane_clk 133 to 147 ps with 13.6 ps of skew. No router violation,
global routing without overflow, 66% final utilization.
