set level $::env(FLAT_LEVEL)
set stage $::env(FLAT_STAGE)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set flow_root $::env(FLOW_ROOT)
set flat_dir $::env(FLAT_DIR)
set fault [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]
file mkdir $flat_dir

# LIMITS
# Times in ps
set core_insertion_limit 650
set core_skew_limit 120
set partition_skew_limit 60
set egress_target 550
set egress_tolerance 25
set lane_insertion_limit 380
set lane_skew_limit 60
set gray_delay_limit 600
set gray_skew_limit 150
set slvt_limit 25.0

# Stages before the clock tree leave the clocks ideal
set tree [expr {$stage ni {floorplan power place}}]

# LIBRARIES
# Both levels are read as netlists, so the partition's abstract and timing views stay out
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

# DESIGN
# A routed level has its own netlist and parasitics. An earlier stage has the ones written from its
# placement.
proc level_files {level stage} {
  if {$stage eq "final"} {
    return [list $::flow_root/$level/final.v $::flow_root/$level/final.spef]
  }
  return [list $::flat_dir/${level}_$stage.v $::flat_dir/${level}_$stage.spef]
}

lassign [level_files $level $stage] netlist spef
read_verilog $netlist
set lanes {}
if {$level eq "fethiye_lcf"} {
  lassign [level_files lcf_lane final] lane_netlist lane_spef
  read_verilog $lane_netlist
  set lanes {0 1 2 3 4 5 6 7}
}
link_design -hier $level
read_spef $spef
foreach lane $lanes {
  read_spef -path u_lane_$lane $lane_spef
}

# Port budgets count from the mean clock arrival of the built tree, on the extracted wires. Read
# with ideal clocks, the shift mode's scan inputs counted from the pin, and missed hold by up to
# 708 ps against partition registers that the scan clock reaches 750 ps after it.
set ::clock_tree_built $tree
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# REPORT
set report_file $flat_dir/${level}_${stage}_${corner}_$mode.txt
set report [open $report_file w]
set failures 0
set skipped 0

proc line {text} {
  puts $::report $text
  flush $::report
}

proc section {title} {
  line ""
  line $title
}

proc verdict {ok} {
  if {$ok} {
    return pass
  }
  incr ::failures
  return FAIL
}

proc not_measured {item reason} {
  incr ::failures
  line "$item: not measured, $reason: FAIL"
}

proc skip {item reason} {
  incr ::skipped
  line "$item: skipped, $reason"
}

line "Flat timing of $level at $stage, corner $corner, mode $mode"
line "netlists: $netlist[expr {[llength $lanes] ? " and $lane_netlist for u_lane_0 to u_lane_7" : ""}]"
line "clocks: [expr {$tree ? "propagated" : "ideal, no clock tree at this stage"}]"

# PLANTED FAULT
# FLAT_FAULT=gray slows bit 0 of one write pointer's Gray bus by 700 ps on its wire, which must fail
proc plant_fault {source_cell} {
  set driver [get_pins -of_objects $source_cell -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load -max 700
    set_assigned_delay -net -from $driver -to $load -min 700
    line "planted fault: 700 ps on the wire from [get_full_name $driver] to [get_full_name $load]"
  }
}

# CLOCK ARRIVALS
# Latency of the rising edge at a register clock pin, the mean of early and late arrival, from the
# clock's port. An empty result means that the clock does not reach the pin.
proc latency {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[string first "($clock ^)" $text] < 0} {
    return ""
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "arrival of $clock at [get_full_name $pin] unparsed: $text"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins of a clock by level: the top's own and each partition copy's. Register files,
# trace banks and clock gates are no sinks of the tree.
proc sinks_by_level {clock} {
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set group $::level
    if {[regexp {^(u_lane_\d+)/} $name -> partition]} {
      set group $partition
    } elseif {$::level eq "fethiye_lcf"} {
      set group top
    }
    set value [latency $clock $pin]
    if {$value ne ""} {
      dict lappend groups $group [list $name $value]
    }
  }
  return $groups
}

proc stats {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $low $mean $high
}

proc arrival_header {} {
  line [format "%-12s %-10s %7s %9s %9s %9s %9s  %s" clock level sinks "min (ps)" "mean (ps)" "max (ps)" \
    "skew (ps)" result]
}

proc arrival_row {clock group entries result} {
  lassign [stats $entries] count low mean high
  line [format "%-12s %-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $clock $group $count $low $mean $high \
    [expr {$high - $low}] $result]
}

# CROSS-LEVEL PATHS
# Worst setup and hold path through each group of partition pins, per partition
section "CROSS-LEVEL PATHS"
proc worst_path {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

if {$level ne "fethiye_lcf"} {
  skip "cross-level paths" "the partition alone has no top"
} else {
  set groups {
    deskew_release deskew_release
    timestamp timestamp*
    trace_data trace_data*
    trace_valid trace_valid
    trace_last trace_last
    trace_credit trace_credit
    deskew_marker deskew_marker
    lane_locked lane_locked
    deskew_arm deskew_arm
  }
  if {$mode eq "shift"} {
    lappend groups scan_in scan_in* scan_out scan_out*
  }
  line [format "%-15s %-9s %11s %11s  %-6s %s" group partition "setup (ps)" "hold (ps)" result "worst setup path"]
  foreach {group pattern} $groups {
    foreach lane $lanes {
      set pins [get_pins u_lane_$lane/$pattern]
      if {![llength $pins]} {
        not_measured "$group u_lane_$lane" "no partition pin matches $pattern"
        continue
      }
      set setup [worst_path $pins max]
      set hold [worst_path $pins min]
      if {![llength $setup] || ![llength $hold]} {
        if {$mode eq "shift" && $group ni {scan_in scan_out}} {
          skip "$group u_lane_$lane" "no timed path in shift mode, the scan multiplexers select the chains"
        } else {
          not_measured "$group u_lane_$lane" "no timed path through the pins"
        }
        continue
      }
      set ok [expr {[lindex $setup 0] >= 0 && [lindex $hold 0] >= 0}]
      line [format "%-15s %-9s %11.1f %11.1f  %-6s %s -> %s" $group u_lane_$lane [lindex $setup 0] \
        [lindex $hold 0] [verdict $ok] [lindex $setup 1] [lindex $setup 2]]
    }
  }
}

# CORE CLOCK INSERTION AND SKEW
section "CORE CLOCK INSERTION AND SKEW"
if {$mode eq "shift"} {
  skip "core_clk" "core_clk is held off in shift mode"
  if {$tree} {
    line "scan_clk for information, the specification sets no limit on it"
    arrival_header
    dict for {group entries} [sinks_by_level scan_clk] {
      arrival_row scan_clk $group $entries "-"
    }
  }
} elseif {!$tree} {
  not_measured "core_clk insertion and skew" "no clock tree"
} else {
  set core_groups [sinks_by_level core_clk]
  if {![dict size $core_groups]} {
    not_measured "core_clk insertion and skew" "core_clk reaches no register"
  } else {
    line "limits: insertion $core_insertion_limit ps from the core_clk pin at every level, skew\
      $partition_skew_limit ps inside a partition"
    arrival_header
    set all {}
    dict for {group entries} $core_groups {
      lassign [stats $entries] count low mean high
      set ok [expr {$high <= $core_insertion_limit}]
      if {$group ne "top"} {
        set ok [expr {$ok && $high - $low <= $partition_skew_limit}]
      }
      arrival_row core_clk $group $entries [verdict $ok]
      lappend all {*}$entries
    }
    lassign [stats $all] count low mean high
    line [format "core_clk skew across levels %.1f ps over %d registers, limit %d ps: %s" \
      [expr {$high - $low}] $count $core_skew_limit [verdict [expr {$high - $low <= $core_skew_limit}]]]
  }
}

# EGRESS REGISTERS
# Output and tready registers of the egress, select copies included
section "EGRESS REGISTERS"
if {$level ne "fethiye_lcf"} {
  skip "egress registers" "the partition has no egress"
} elseif {$mode eq "shift"} {
  skip "egress registers" "core_clk is held off in shift mode"
} elseif {!$tree} {
  not_measured "egress register arrival" "no clock tree"
} else {
  set egress [lsearch -all -inline -index 0 [dict get $core_groups top] u_egress.*]
  if {![llength $egress]} {
    not_measured "egress register arrival" "no u_egress register on core_clk"
  } else {
    set low_limit [expr {$egress_target - $egress_tolerance}]
    set high_limit [expr {$egress_target + $egress_tolerance}]
    lassign [stats $egress] count low mean high
    arrival_header
    if {$corner eq "ss"} {
      line "limit: every register within $low_limit to $high_limit ps of the core_clk pin"
      arrival_row core_clk egress $egress [verdict [expr {$low >= $low_limit && $high <= $high_limit}]]
      set outside [lmap entry $egress {
        expr {[lindex $entry 1] < $low_limit || [lindex $entry 1] > $high_limit ? [lindex $entry 0] : [continue]}
      }]
      foreach name [lrange $outside 0 9] {
        line "  outside: $name"
      }
    } else {
      line "the limit applies at the slow corner, reported for information"
      arrival_row core_clk egress $egress "-"
    }
  }
}

# LANE CLOCK INSERTION AND SKEW
# At the top each lane clock pin sits on its partition's pin, so the top's short stub is counted in
section "LANE CLOCK INSERTION AND SKEW"
if {$mode eq "shift"} {
  skip "rx_lane_clk" "the lane clocks are held off in shift mode"
} elseif {!$tree} {
  not_measured "rx_lane_clk insertion and skew" "no clock tree"
} else {
  line "limits: insertion $lane_insertion_limit ps from the partition pin, skew $lane_skew_limit ps"
  arrival_header
  set lane_clocks [lsort -dictionary [lmap clock [all_clocks] {
    expr {[string match rx_lane_clk* [get_name $clock]] ? [get_name $clock] : [continue]}
  }]]
  if {![llength $lane_clocks]} {
    not_measured "rx_lane_clk" "no lane clock is defined"
  }
  foreach clock $lane_clocks {
    set groups [sinks_by_level $clock]
    if {![dict size $groups]} {
      not_measured $clock "it reaches no register"
      continue
    }
    dict for {group entries} $groups {
      lassign [stats $entries] count low mean high
      arrival_row $clock $group $entries \
        [verdict [expr {$group ne "top" && $high <= $lane_insertion_limit && $high - $low <= $lane_skew_limit}]]
    }
  }
}

# GRAY POINTER BUSES
# Each bit runs from its pointer register into the first stage of its synchronizer. The delay is
# counted from the source clock pin, as the partition's bound is. The spread between bits also counts
# the clock arrival at both ends.
section "GRAY POINTER BUSES"
if {$mode eq "shift"} {
  skip "Gray pointer buses" "the scan multiplexers in front of the synchronizers select the chains in shift mode"
} else {
  set buses {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(.*)\.(write|read)_gray\[(\d+)\]} $name -> prefix side bit]} {
      dict lappend buses "$prefix.${side}_gray" [list $bit $cell]
    }
  }
  set partitions [expr {[llength $lanes] ? [llength $lanes] : 1}]
  if {[dict size $buses] != 2 * $partitions} {
    not_measured "Gray pointer buses" "[dict size $buses] found, expected [expr {2 * $partitions}]"
  }
  if {$fault eq "gray"} {
    set bus [lindex [lsort -dictionary [lsearch -all -inline [dict keys $buses] *write_gray]] end]
    plant_fault [lindex [lsort -index 0 -integer [dict get $buses $bus]] 0 1]
  }
  line "limits: $gray_delay_limit ps from source register to first synchronizer stage, $gray_skew_limit ps between bits"
  line [format "%-44s %4s %10s %10s %11s  %s" bus bits "max (ps)" "range (ps)" "skew (ps)" result]
  foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [lsort -index 0 -integer [dict get $buses $bus]]
    set width [llength $bits]
    set delays {}
    set skews {}
    set problems {}
    foreach entry $bits {
      lassign $entry bit cell
      set driver [get_pins -of_objects $cell -filter "direction == output"]
      set stages {}
      foreach pin [get_fanout -from $driver -endpoints_only -flat] {
        set pin_name [get_full_name $pin]
        if {[regexp {_sync\.stage\[(\d+)\][^/]*/D$} $pin_name -> index]} {
          lappend stages [list $pin $index]
        }
      }
      if {[llength $stages] != 1} {
        lappend problems "bit $bit reaches [llength $stages] synchronizer stages"
        continue
      }
      lassign [lindex $stages 0] sync_pin index
      if {$index >= $width} {
        lappend problems "bit $bit reaches stage register $index, not stage 0"
        continue
      }
      set_max_delay -ignore_clock_latency $gray_delay_limit -from $cell -to $sync_pin
      set ends [find_timing_paths -from $cell -to $sync_pin -path_delay max]
      if {![llength $ends]} {
        lappend problems "bit $bit has no timed path"
        continue
      }
      set delay [get_property [lindex $ends 0] arrival]
      lappend delays $delay
      if {$tree} {
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        set sync_clock_pin [get_pins -of_objects [$sync_pin instance] -filter "is_register_clock == 1"]
        set launch ""
        set capture ""
        foreach clock [all_clocks] {
          set launch_time [latency [get_name $clock] $clock_pin]
          set capture_time [latency [get_name $clock] $sync_clock_pin]
          if {$launch_time ne ""} {
            set launch $launch_time
          }
          if {$capture_time ne ""} {
            set capture $capture_time
          }
        }
        if {$launch eq "" || $capture eq ""} {
          lappend problems "bit $bit: no clock arrival at its registers"
          continue
        }
        lappend skews [expr {$launch + $delay - $capture}]
      }
    }
    if {[llength $problems]} {
      not_measured $bus [join $problems ", "]
      continue
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    if {$tree} {
      set skew [expr {[tcl::mathfunc::max {*}$skews] - [tcl::mathfunc::min {*}$skews]}]
      set ok [expr {$worst <= $gray_delay_limit && $skew <= $gray_skew_limit}]
      line [format "%-44s %4d %10.1f %10.1f %11.1f  %s" $bus $width $worst $spread $skew [verdict $ok]]
    } else {
      line [format "%-44s %4d %10.1f %10.1f %11s  %s" $bus $width $worst $spread - \
        [verdict [expr {$worst <= $gray_delay_limit}]]]
      not_measured "$bus skew between bits" "no clock tree"
    }
  }
}

# VT MIX
# Share of SLVT cells among each level's own standard cells
section "VT MIX"
proc vt_row {name cells} {
  set total 0
  set slvt 0
  foreach cell $cells {
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} {
      continue
    }
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} {
      incr slvt
    }
  }
  if {!$total} {
    not_measured "$name SLVT share" "no standard cells found"
    return
  }
  set share [expr {100.0 * $slvt / $total}]
  line [format "%-12s %8d %8d %8.1f  %s" $name $total $slvt $share [verdict [expr {$share <= $::slvt_limit}]]]
}

line "limit: SLVT at most $slvt_limit% of the cells of each level"
line [format "%-12s %8s %8s %8s  %s" level cells SLVT "share %" result]
vt_row $level [get_cells *]
if {[llength $lanes]} {
  vt_row lcf_lane [get_cells u_lane_0/*]
}

# VERDICT
line ""
line "$failures failed, $skipped skipped"
if {$failures} {
  line "FLAT TIMING FAIL"
} else {
  line "FLAT TIMING PASS"
}
close $report
puts "wrote $report_file: $failures failed, $skipped skipped"
if {$failures} {
  exit 1
}
