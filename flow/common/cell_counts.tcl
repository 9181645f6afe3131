source flow/common/setup.tcl
read_verilog $flow_dir/synth.v
link_design $design

# CELLS BY UNIT
# The netlist is flat, so a cell's unit is the first one or two levels of its name
set units {}
set vts {L 0 R 0 SL 0}
set total 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  dict incr units $unit
  if {[llength $parts] > 2} {
    dict incr units [join [lrange $parts 0 1] .]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    dict incr vts $vt
  }
  incr total
}

set report [open $flow_dir/cell_counts.txt w]
puts $report [format "%-48s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  set label [expr {[string first . $unit] > 0 ? "  $unit" : $unit}]
  puts $report [format "%-48s %8d" $label [dict get $units $unit]]
}
puts $report [format "%-48s %8d" total $total]
puts $report ""
dict for {vt count} $vts {
  puts $report [format "%-48s %8d %5.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $total}]]
}
close $report

# SLVT is held to a quarter of the cells
set slvt_share [expr {double([dict get $vts SL]) / $total}]
if {$slvt_share > 0.25} {
  puts "ERROR: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the netlist, above 25%"
  exit 1
}
