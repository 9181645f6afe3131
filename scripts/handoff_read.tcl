set design $::env(DESIGN)
set check $::env(HANDOFF_CHECK)
set handoff_dir $::env(HANDOFF_DIR)
set level_dir $handoff_dir/$design
set read_dir $handoff_dir/read_back
set corner ss
set mode func
if {$check eq "timing"} {
  set corner $::env(CORNER)
  set mode $::env(HANDOFF_MODE)
  set name ${design}_${corner}_$mode
} else {
  set name ${design}_$check
}
set report [open $read_dir/$name.txt w]
set failures 0

proc line {text} {
  puts $::report $text
  flush $::report
}

proc fail {text} {
  incr ::failures
  line "$text: FAIL"
}

proc read_view {kind file} {
  if {$kind eq "lef"} {
    read_lef $file
  } elseif {$kind eq "liberty"} {
    read_liberty $file
  } elseif {$kind eq "verilog"} {
    read_verilog $file
  } elseif {$kind eq "spef"} {
    read_spef $file
  } else {
    read_sdc $file
  }
  line "read $kind [file tail $file]"
}

# Output of a command, kept beside the report
proc capture {suffix command} {
  set file $::read_dir/${::name}_$suffix.txt
  with_output_to_variable text $command
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  return $text
}

# Ports of the level, bit by bit, from names such as trace_data[3] or a bus trace_data[0:7]
proc bits {names} {
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base from to]} {
      for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
        lappend result "$base\[$bit\]"
      }
    } else {
      lappend result $name
    }
  }
  lsort -unique $result
}

line "Read-back of the hand-off views of $design, [expr {$check eq "timing" ? "corner $corner, mode $mode" : $check}]"

# LIBRARIES
# The kit's views from the installed platform, the partition's from the hand-off
foreach lef $::env(LEF_FILES) {
  if {![string match lcf_lane* [file tail $lef]]} {
    read_lef $lef
  }
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match lcf_lane* [file tail $lib]]} {
    read_liberty $lib
  }
}
if {$design eq "fethiye_lcf"} {
  read_view lef $handoff_dir/lcf_lane/lcf_lane.lef
  if {$check ne "views"} {
    read_view liberty $handoff_dir/lcf_lane/lcf_lane_${corner}_$mode.lib
  }
}

# TIMING
# Netlist, parasitics and constraints of one corner and mode, with a worst path of each kind
if {$check eq "timing"} {
  read_view verilog $level_dir/$design.v
  link_design $design
  read_view spef $level_dir/${design}_$corner.spef
  read_view sdc $level_dir/${design}_$mode.sdc
  line "instances [llength [get_cells *]], ports [llength [get_ports *]], clocks [llength [all_clocks]]"

  # A driver whose net has no load has no wire either, so it has no parasitics
  set annotation [capture annotation {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation: report unparsed"
  } else {
    set loaded {}
    foreach entry [lrange [split $annotation \n] 1 $unannotated] {
      set pin [get_pins -quiet [string trim $entry]]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set pin [get_ports -quiet [string trim $entry]]
        set net [get_nets -quiet [string trim $entry]]
      }
      if {![llength $pin]} {
        fail "parasitic annotation: no pin [string trim $entry]"
        continue
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded [get_full_name $pin]
      }
    }
    line "drivers without parasitics $unannotated, [llength $loaded] of them with a load"
    if {[llength $loaded]} {
      fail "parasitics: [llength $loaded] loaded drivers unannotated, first [lindex $loaded 0]"
    }
  }

  # check_setup lists what the constraints leave untimed, reported here as it is
  set setup [capture check_setup {check_setup -verbose}]
  set warnings [regexp -all -line {^Warning} $setup]
  line "check_setup warnings $warnings"
  foreach entry [lrange [split [string trim $setup] \n] 0 5] {
    if {$entry ne ""} {
      line "  $entry"
    }
  }

  foreach {delay label} {max setup min hold} {
    set paths [capture $label [list report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -digits 1 -fields {slew cap}]]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
      fail "$label: report_checks gave no path"
      continue
    }
    regexp -line {^Startpoint: (\S+)} $paths -> start
    regexp -line {^Endpoint: (\S+)} $paths -> end
    regexp -line {^Path Group: (.+)$} $paths -> group
    line [format "worst %-5s slack %8.1f ps  group %s, %s -> %s" $label $slack $group $start $end]
  }
  line [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  line [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# NETLIST WITH PHYSICAL CELLS
# Linked by the abstracts, then its instances other than fill, tap and end cells counted against
# the timed netlist
if {$check eq "physical"} {
  read_view verilog $level_dir/${design}_physical.v
  link_design $design
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  set physical 0
  dict for {type count} $counts {
    line [format "  %-14s %8d" $type $count]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr physical $count
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  line "instances $total, fill, tap and end cells $physical"
  set timed ""
  if {![catch {open $read_dir/${design}_ss_func.txt} file]} {
    regexp -line {^instances (\d+),} [read $file] -> timed
    close $file
  }
  if {$timed eq ""} {
    fail "instance count: no timed netlist's count in ${design}_ss_func.txt"
  } elseif {$total - $physical != $timed} {
    fail "instance count: [expr {$total - $physical}] functional instances against $timed in the timed netlist"
  } else {
    line "functional instances equal those of the timed netlist, $timed"
  }
  set ports [open $read_dir/${design}_ports.txt w]
  puts $ports [join [bits [lmap port [get_ports *] {get_full_name $port}]] \n]
  close $ports
}

# ABSTRACT AND TIMING VIEWS
# The level's own abstract and its six timing views, each pin list against the netlist's ports
if {$check eq "views"} {
  if {[catch {open $read_dir/${design}_ports.txt} file]} {
    fail "ports: no port list from the physical read-back"
    set ports {}
  } else {
    set ports [split [string trim [read $file]] \n]
    close $file
  }
  line "netlist ports [llength $ports]"

  read_view lef $level_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "abstract: no macro $design"
  } else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set signal {}
    set supply {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply [$mterm getName]
      } else {
        lappend signal [$mterm getName]
      }
    }
    line [format "abstract %s: %.3f x %.3f um, %d signal pins, supplies %s" $design \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [llength $signal] [join [lsort $supply] ", "]]
    if {[bits $signal] ne $ports} {
      fail "abstract: its signal pins differ from the netlist's ports"
    }
  }

  foreach view_corner {ss tt ff} {
    foreach view_mode {func shift} {
      set library ${design}_${view_corner}_$view_mode
      read_view liberty $level_dir/$library.lib
      set cell [get_lib_cells -quiet $library/$design]
      if {![llength $cell]} {
        fail "$library: no cell $design"
        continue
      }
      set pins [bits [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
      # A bus comes with its own name beside its bits
      set buses [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port ""}]]
      set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
      set extra [lmap pin $pins {expr {$pin in $ports || $pin in $buses ? [continue] : $pin}}]
      line [format "view %-24s %4d pins, %d missing and %d extra against the netlist" $library [llength $pins] \
        [llength $missing] [llength $extra]]
      if {[llength $missing] || [llength $extra]} {
        fail "$library: pins [lrange $missing 0 4] missing, [lrange $extra 0 4] extra"
      }
    }
  }
}

# VERDICT
line ""
if {$failures} {
  line "READ BACK FAIL $name, $failures failed"
} else {
  line "READ BACK PASS $name"
}
close $report
puts "handoff read-back $name: $failures failed"
