source flow/common/setup.tcl
source flow/common/corners.tcl
read_stage cts_tree

# POST-TREE REPAIR AT SS AND FF
# Port budgets count from the mean clock arrival, so the constraints are read on the built tree
set ::clock_tree_built 1
read_constraints
define_timing_scenes
set_level_layers
set_wire_rc -clock -layer M5
propagate_clocks
estimate_parasitics -placement
# Port delays count from the register nearest the mean clock arrival, which is chosen as the
# constraints are read. Chosen without wires, the egress pins' register came 60 ps late.
read_timing_modes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
keep_in_regions
detailed_placement
check_placement -verbose
save_stage cts_func
