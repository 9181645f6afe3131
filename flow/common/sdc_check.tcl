source flow/common/setup.tcl
read_verilog $flow_dir/synth.v
link_design $design

# Path delay exceptions are noted as they are read, so that each can be traced to a path
set exceptions {}
proc note_exception {command operation} {
  lappend ::exceptions [lrange $command 1 end]
}
proc note_false_path {command operation} {
  lappend ::false_paths [lrange $command 1 end]
}
set false_paths {}
trace add execution set_max_delay enter note_exception
trace add execution set_false_path enter note_false_path

set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
set report_file $flow_dir/sdc_check_$mode.txt
set failures 0


# SETUP CHECKS
# Clocks and loops must be clean. An endpoint or port without a check must be bounded by a
# set_max_delay, or lie under a false path to it, as the scan outputs do outside shift mode.
proc objects_under {commands keys} {
  set names {}
  foreach words $commands {
    foreach key $keys {
      set at [lsearch -exact $words $key]
      if {$at >= 0} {
        foreach object [lindex $words $at+1] {
          if {![catch {get_full_name $object} name]} {
            lappend names $name
          }
        }
      }
    }
  }
  return $names
}
set bounded [objects_under $exceptions {-from -to}]
set unused [objects_under [lmap words $false_paths {expr {"-hold" in $words ? {} : $words}}] {-to}]

check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report_file
set checks [open $report_file]
set found [string trim [read $checks]]
close $checks
set report [open $report_file a]
if {$found ne ""} {
  puts $report "FAIL: check_setup warns"
  incr failures
}

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report_file.open
set checks [open $report_file.open]
foreach line [split [read $checks] \n] {
  if {![regexp {^  (\S+)$} $line -> name] || $name in $bounded || $name in $unused} {
    continue
  }
  set endpoint [expr {[string first / $name] > 0 ? [get_pins $name] : [get_ports $name]}]
  set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
  if {[llength $paths] > 0 && [[lindex $paths 0] is_path_delay]} {
    puts $report "bound: $name, by a path delay from its start"
  } else {
    puts $report "FAIL: $name has no check and no bound"
    incr failures
  }
}
close $checks
file delete $report_file.open

# EXCEPTIONS
# Each set_max_delay must bound at least one path, found with its own -from, -through and -to
foreach words $exceptions {
  set query {}
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word in {-from -to -through}} {
      lappend query $word [lindex $words [incr index]]
    }
    incr index
  }
  set paths [find_timing_paths -path_delay max {*}$query -group_path_count 1]
  set bound [expr {[llength $paths] > 0 && [[lindex $paths 0] is_path_delay]}]
  set label {}
  foreach word $words {
    set names {}
    foreach object $word {
      if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
        set name $object
      }
      lappend names $name
    }
    lappend label [expr {[llength $names] > 3 ? "[lrange $names 0 2] ..." : [join $names]}]
  }
  if {$bound} {
    puts $report "bound: set_max_delay $label"
  } else {
    puts $report "FAIL: no path under set_max_delay $label"
    incr failures
  }
}
close $report

if {$failures > 0} {
  puts "ERROR: $failures constraint checks failed in mode $mode, see $report_file"
  exit 1
}
