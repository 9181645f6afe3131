source flow/common/setup.tcl
read_stage final

# The view carries the block's own timing only: ports have no driving cell, since the top's
# cells drive them. With a driver the clock port's cell delay would enter every arc.
set timing_view 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef
}
