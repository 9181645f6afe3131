r15: per-level flow files, rebuilt to the same layout
=====================================================

The clock and ECO settings of both levels sat in ``flow/common`` behind branches on the design's
name. Commit 1734cd0 moved them into ``flow/LEVEL/setup.tcl`` (layers, placement density, path
reports, router threads), ``clock.tcl`` (clock buffers, arrival targets) and ``eco.tcl`` (port-buffer
policy, freed test controls, hold margin), beside each level's floorplan and power scripts.
``flow/common`` keeps the stage sequence and the shared procedures, with no branch on the design's
name. The floorplan check read the layers from ``place.tcl`` and now reads them from the level's setup
file (commit d5354bc).

Both levels were rebuilt at ``THREADS=8`` from the new files and compared with the DEFs of the
layout of r12 and r13:

* The partition, from a clean build folder at commit f7cebc1, which also writes its timing views in
  both modes (below): the DEFs of the clock tree, route, ECO and final stages are identical. The
  reference folder's ``place.def`` had been rewritten from the same database by a later netlist read,
  so it was not compared. The checked floorplan and ``make check-layout`` passed.
* The top, at commit 1734cd0 from the partition's views of r13 and the synthesized netlist of r12:
  the DEFs of the floorplan, power, placement, clock tree, route, ECO and final stages are identical,
  and the floorplan and layout checks passed.

The stage times on the shared machine were 9 minutes for the partition and 26 minutes for the top,
14 of them in the top's detailed routing.

Partition views in both modes
-----------------------------

The partition's timing views were written in the functional mode only, so the top's shift mode saw
no arc at the 32 ``scan_out`` pins and no hold check at ``scan_in`` (sign-off's constrained check,
runs r11 to r14, and the ``scan_in[31]`` hold miss of flat timing). A view written with the test
controls left free carried both modes' arcs, but changed the functional arcs by up to 12.8 ps at SS
(``deskew_release`` setup) and 7.5 ps at FF (``trace_data`` clock-to-output), because the clock
multiplexers' conditional arcs then count both selections. Commit f7cebc1 writes each corner's
functional and shift views in sessions of their own, and ``scripts/merge_views.py`` copies the shift
view's ``scan_clk`` arcs at ``scan_in`` and ``scan_out`` into the functional view, which then equals
the former view in every functional arc. It fails unless each of the four chains has a clock-to-output
arc and setup and hold checks, which it did on a functional view given in place of the shift view.

The GDS is now written without timestamps, so a rebuild gives the same bytes (commit f7cebc1).
