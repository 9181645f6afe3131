source flow/common/setup.tcl
read_verilog $flow_dir/synth.v
link_design $design

# UNITS
# Registers and macros keep their hierarchical names in the flat netlist, gates get made-up ones.
# A gate counts with the unit whose registers and macros it feeds, through their fan-in cones; a
# gate that feeds several units counts with the first in name order, and one that feeds only the
# level's own registers and ports counts with the level.
set unit_of {}
foreach inst [[ord::get_db_block] getInsts] {
  set parts [split [$inst getName] .]
  if {[llength $parts] > 1} {
    dict set unit_of [$inst getName] [lindex $parts 0]
  }
}
set block [ord::get_db_block]
proc stops_cone {inst} {
  regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG|fake|lcf_lane)} [[$inst getMaster] getName]
}
foreach unit [lsort -unique [dict values $unit_of]] {
  set front {}
  dict for {name owner} $unit_of {
    if {$owner eq $unit} {
      lappend front [$block findInst $name]
    }
  }
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {![dict exists $unit_of $name] && ![stops_cone $source]} {
          dict set unit_of $name $unit
          lappend next $source
        }
      }
    }
    set front $next
  }
}

# COUNTS
set counts {}
set vts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "($design)"}]
  dict incr counts $unit
  set cell [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    dict incr vts $vt
  }
  incr total
}

set report [open $flow_dir/cell_counts.txt w]
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %8d" $unit [dict get $counts $unit]]
}
puts $report [format "%-32s %8d" total $total]
puts $report ""
dict for {vt count} $vts {
  puts $report [format "%-32s %8d %5.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $total}]]
}
close $report

# SLVT is held to a quarter of the cells
set slvt_share [expr {double([dict get $vts SL]) / $total}]
if {$slvt_share > 0.25} {
  puts "ERROR: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the netlist, above 25%"
  exit 1
}
