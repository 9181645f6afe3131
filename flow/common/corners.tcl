# FAST CORNER
# setup.tcl has read the slow libraries. Macros have one typical view, which serves both corners.
foreach lib $::env(FF_LIB_FILES) {
  if {$lib ni $::env(SS_LIB_FILES)} {
    read_liberty $lib
  }
}

# MODES AND SCENES
# Each mode's constraints in a mode of its own, with a slow and a fast scene for each. The slow
# functional scene comes first, so it is the one that plain reports use. Repairs see the functional
# mode alone: with shift mode loaded as well, the repair broke functional hold.
set timing_modes {func}
set timing_scenes {ss func SS ff func FF ss_shift shift SS ff_shift shift FF}
set defined_scenes {}

proc read_timing_modes {} {
  foreach mode $::timing_modes {
    set_mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  unset ::env(SIGNOFF_MODE)
  set_mode [lindex $::timing_modes 0]
}

# A mode's scenes are defined before its constraints are read, so that the port delays find the
# mode's clock arrivals. Read first, shift mode's ports found no scan_clk arrival and counted from
# the pin, 290 ps early.
proc define_timing_scenes {} {
  foreach mode $::timing_modes {
    set_mode $mode
    foreach {scene scene_mode corner} $::timing_scenes {
      if {$scene_mode eq $mode && $scene ni $::defined_scenes} {
        define_scene $scene -mode $mode -liberty $::env(${corner}_LIB_FILES)
        lappend ::defined_scenes $scene
      }
    }
  }
  read_timing_modes
}

proc propagate_clocks {} {
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
}

# M8 and M9 carry only power straps and have no resistance in the platform's values
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# INSERTION DELAY AND SKEW
# Latency of the rising clock edge at every register, the mean of early and late arrival, from the
# clock's port. Register files and trace banks are left out. Hardened partitions get rows of their
# own, the latency to their clock pins, to which their internal latency adds.
# A partition's model lists its other clock pins among the registers of each clock: pins that
# carry no arrival of the clock are passed by.
proc arrival_row {out name scene kind pins} {
  set latencies {}
  set timed 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[string first "($name " $text] < 0} {
      continue
    }
    incr timed
    if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $latencies] != $timed} {
    error "clock $name at $scene: [llength $latencies] of $timed $kind arrivals read"
  }
  if {!$timed} {
    return 0
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "%-14s %-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $name $scene $kind $timed \
    $low $mean $high [expr {$high - $low}]]
  return 1
}

proc report_clocks {reports} {
  set out [open $reports/insertion.txt w]
  puts $out [format "%-14s %-9s %-10s %6s %9s %9s %9s %9s" clock scene sinks count "min (ps)" "mean (ps)" \
    "max (ps)" "skew (ps)"]
  foreach {scene mode corner} $::timing_scenes {
    if {$mode ni $::timing_modes} {
      continue
    }
    set_mode $mode
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
        foreach pin [get_pins [$inst getName]/*] {
          if {[get_property $pin is_clock]} {
            lappend blocks $pin
          }
        }
      }
    }
    foreach clock [all_clocks] {
      set registers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
          lappend registers $pin
        }
      }
      set rows [arrival_row $out [get_name $clock] $scene registers $registers]
      incr rows [arrival_row $out [get_name $clock] $scene partitions $blocks]
      if {!$rows} {
        close $out
        error "clock [get_name $clock] at $scene reaches no register and no partition"
      }
    }
    report_clock_latency -scenes $scene -digits 1 > $reports/latency_$scene.txt
    report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.txt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/skew_$scene.txt
  }
  close $out
  set_mode func
}

# SLACK BY PATH GROUP
# Worst and total negative slack of each group at each scene, from the endpoint lists
proc report_timing_summary {reports} {
  set summary [open $reports/summary.txt w]
  puts $summary [format "%-9s %-5s %-24s %9s %10s %12s" scene check "path group" endpoints "WNS (ps)" "TNS (ps)"]
  foreach {scene mode corner} $::timing_scenes {
    if {$mode ni $::timing_modes} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set file $reports/endpoints_${check}_$scene.txt
      report_checks -path_delay $delay -scenes $scene -format end -group_path_count 100000 -digits 1 > $file
      set groups {}
      set group ""
      set endpoints [open $file]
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
      if {![dict size $groups]} {
        close $summary
        error "no path groups read from $file"
      }
      dict for {group figures} $groups {
        lassign $figures count worst total
        puts $summary [format "%-9s %-5s %-24s %9d %10.1f %12.1f" $scene $check $group $count $worst $total]
      }
    }
    report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/worst_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/worst_hold_$scene.txt
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area > $reports/area.txt
}
