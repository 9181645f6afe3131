set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set corner $::env(CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set view_file $handoff_dir/$design/${design}_${corner}_$mode.lib

# LIBRARIES
# At the top the partition is timed by its own hand-off view of the same corner and mode, so that
# the shift view sees the partitions' scan paths
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match lcf_lane* [file tail $lib]]} {
    read_liberty $lib
  }
}
if {$design eq "fethiye_lcf"} {
  read_liberty $handoff_dir/lcf_lane/lcf_lane_${corner}_$mode.lib
}
read_db $flow_dir/final.odb

# CONSTRAINTS
# The view carries the level's own timing only. The top's cells drive the ports, so set_driving_cell
# is passed by while the constraints are read: a driver on the clock port would add its delay to
# every arc. The parasitics go in first, so that the port budgets count from the extracted tree, and
# again after the constraints, since a load set later is timed wrongly until they are read again.
set timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_spef $flow_dir/final.spef
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_${corner}_$mode -cell_name $design $view_file

# A view holds the other mode's clocks off, so their pins come out as plain inputs, and a tree builder
# at the next level takes them for data. Every clock port is marked as a clock pin.
set view [open $view_file]
set text [read $view]
close $view
foreach port [get_ports *clk*] {
  set name [get_name $port]
  set marked [string map [list NAME $name] {pin\("NAME"\) \{\s*direction : input;\s*clock : true;}]
  set plain [string map [list NAME $name] {(pin\("NAME"\) \{\s*direction : input;)}]
  if {![regexp $marked $text] && [regsub $plain $text "\\1\n      clock : true;" text] != 1} {
    error "handoff: no input pin $name in $view_file"
  }
}
set view [open $view_file w]
puts -nonewline $view $text
close $view
puts "handoff: wrote $view_file"
