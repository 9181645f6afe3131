source flow/common/setup.tcl
read_stage power
read_constraints

set_level_layers

# SCAN CLOCK
# The net that takes the scan clock to the partitions is left to the tree builder. Buffered as data
# in timing-driven placement, it became a chain through the eight partitions, which it reached 800 ps
# apart. It is freed only for its port buffer.
proc hold_scan_clock {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      [[$inst findITerm scan_clk] getNet] setDoNotTouch $hold
    }
  }
}
hold_scan_clock 1

# GLOBAL PLACEMENT
run_hook place
if {[info exists place_padding]} {
  set_placement_padding -masters $place_padding -left 1 -right 1
}
global_placement -timing_driven -density $place_density
source flow/common/scan_stitch.tcl
hold_scan_clock 0

# PORT BUFFERS
# Every port meets one buffer of its own, clocks and the test inputs held by case analysis too,
# so that the level above sees a known load and drive at each pin
proc unbuffered_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  expr {[llength $iterms] > 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}
}

# A port wired straight to a partition's pin gets its buffer right inside its pin, in the rows under
# the partitions, so that the wire to the partition stays a few microns long
proc partition_port {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[$iterm getInst] isBlock]} {
      return 0
    }
  }
  return 1
}

set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![unbuffered_port $bterm]} {
    continue
  }
  set port [get_ports [$bterm getName]]
  set location {}
  if {[partition_port $bterm]} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 1000)}]
    set location [list -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_net {*}$location
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_net {*}$location
  }
}

hold_scan_clock 1

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
source flow/common/spares.tcl
keep_in_regions
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place

# PLACED TIMING AT SS
estimate_parasitics -placement
set reports $flow_dir/place_reports
file mkdir $reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/worst_paths.txt
report_checks -path_delay max -format end -group_path_count 100000 -digits 1 > $reports/endpoints.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# Worst and total negative slack of each path group, from the endpoint list
set groups {}
set group ""
set endpoints [open $reports/endpoints.txt]
while {[gets $endpoints line] >= 0} {
  if {[regexp {group (.+)$} $line -> group]} {
    dict set groups $group {0 0.0 0.0}
  } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    lassign [dict get $groups $group] count worst total
    set worst [expr {$count == 0 ? $slack : min($worst, $slack)}]
    set total [expr {$total + min($slack, 0.0)}]
    dict set groups $group [list [incr count] $worst $total]
  }
}
close $endpoints
set summary [open $reports/summary.txt a]
puts $summary [format "\n%-24s %9s %10s %12s" "path group" endpoints "WNS (ps)" "TNS (ps)"]
dict for {group figures} $groups {
  lassign $figures count worst total
  puts $summary [format "%-24s %9d %10.1f %12.1f" $group $count $worst $total]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
foreach port $place_path_reports {
  report_checks -path_delay max -through [get_ports $port] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/$port.txt
}
