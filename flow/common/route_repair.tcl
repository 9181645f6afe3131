# ROUTER MARKERS
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set markers [open $file]
  set count [regexp -all -line {^violation type:} [read $markers]]
  close $markers
  return $count
}

# A call that stops with violations left is followed by another, which goes on from its wires, and
# the nets at the markers lose their wires first: two end-of-line markers at a partition pin stayed
# through three calls that kept the wires, and a short left after the first routing stopped the
# ECO's extraction (run r19). After the last call the wires stay: destroyed there, they left a
# partition pin's reset net open, which stopped the top's ECO (run r29).
proc route_touched {} {
  set calls 5
  for {set call 0} {$call < $calls} {incr call} {
    detailed_route -output_drc $::reports/drc.rpt -droute_end_iter 64 -verbose 1
    run_hook detailed_route
    set left [count_markers $::reports/drc.rpt]
    if {!$left} {
      break
    }
    if {$call == $calls - 1} {
      puts "routing: $left router violations left after call $calls"
      break
    }
    set markers [open $::reports/drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $markers]]]
    close $markers
    set cleared 0
    foreach name $names {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "routing: $left router violations left after call [expr {$call + 1}], $cleared nets at them routed again"
  }
}
