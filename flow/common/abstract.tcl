source flow/common/setup.tcl
read_stage place

# The view carries the block's own timing only: ports have no driving cell, since the top's
# cells drive them
set timing_view 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef
}
