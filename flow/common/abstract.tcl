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

  # The clock pins reach 0.25 um past the north and south edges, and the blockage of each layer
  # followed them out, so that it closed the way into every pin on those edges: the top's router
  # then dropped onto each pin through the blockage (2,064 shorts at the lane pins alone). The
  # blockages are cut back to the outline.
  set die [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([[$die getDieArea] dx]) / $dbu}]
  set height [expr {double([[$die getDieArea] dy]) / $dbu}]
  set abstract [open $flow_dir/$design.lef]
  set lines [split [read $abstract] \n]
  close $abstract
  set obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%s%s %s %s %s ;" $indent [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set abstract [open $flow_dir/$design.lef w]
  puts -nonewline $abstract [join $clipped \n]
  close $abstract
}
