source flow/common/setup.tcl
source flow/common/corners.tcl
read_stage cts_func

# SHIFT MODE HOLD REPAIR
# After the functional repair: the shift mode's hold misses are on scan inputs, chain links and
# ports timed against scan_clk, which the functional mode never sees. No cell is sized down, and
# where the level's settings ask for it the functional scenes stay loaded, so that no buffer costs
# functional setup.
set ::clock_tree_built 1
read_constraints
set timing_modes {shift}
if {[info exists shift_hold_modes]} {
  set timing_modes $shift_hold_modes
}
define_timing_scenes
set_level_layers
set_wire_rc -clock -layer M5
propagate_clocks
estimate_parasitics -placement
read_timing_modes
repair_timing -hold -hold_margin 10 -skip_size_down
keep_in_regions
detailed_placement
check_placement -verbose
save_stage cts

# CLOCK REPORTS
# Both modes together, so the functional mode is checked after the shift repair
set timing_modes {func shift}
define_timing_scenes
propagate_clocks
estimate_parasitics -placement
read_timing_modes
set reports $flow_dir/cts_reports
file mkdir $reports
report_timing_summary $reports
report_clocks $reports
