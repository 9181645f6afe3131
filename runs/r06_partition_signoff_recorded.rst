r06: recorded sign-off run of the partition
===========================================

The partition was built by the make flow at commit f027518, with port buffers, crossings listed and
shift-mode ports counted from scan_clk's mean arrival, and judged by ``signoff run -j 4
signoff/lcf_lane.toml --record`` in both modes at SS, TT and FF. The run took 37 minutes and wrote
``signoff.csv``. Its lines are in ``reports/r06_lcf_lane_signoff.txt``.

25 checks passed: placement, size, grid, structure, design, crossings, LVS, parasitics, corners,
equivalence, macros, bench, RTL, coverage, constraints, exceptions, clocks, SDC, power, routing, IR
drop, gate simulation, DRC, mutants and goals. Two failed, and both are listed in
``signoff/pending``:

* slack: shift-mode hold -5.1 ps at TT and -10.7 ps at FF, on one endpoint (``lane_index[2]`` into
  ``u_flit.buffer_data[98]``). The build already had the shift-mode hold session of the clock-tree
  step (commit fc1f108), which left this static input a few ps short.
* electrical: 12 pins over the 320 ps clock-path slew limit at SS in both modes, worst 376 ps at
  ``_096134_/A1``. Repair after routing does not reach them yet.

Recorded figures: setup slack +3.5 ps, hold slack -10.7 ps, 74,875 synthesized cells, 12,085 um2 of
cells in a 20,832 um2 die, 79.7 mW at TT, 448,708 um of signal wire.

In the same build the partition's core_clk insertion was 265 to 285 ps, over the 250 ps budget,
because the port buffer on core_clk left the root mux away from its pin. Commit ceaf5d6 takes the mux
to the pin (222 to 242 ps, r04).
