source flow/common/setup.tcl
read_verilog $flow_dir/synth.v
link_design $design

# Path delay exceptions are noted as they are read, so that each can be traced to a path
set exceptions {}
proc note_exception {command operation} {
  lappend ::exceptions [lrange $command 1 end]
}
trace add execution set_max_delay enter note_exception

set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
set report_file $flow_dir/sdc_check_$mode.txt
set failures 0


# SETUP CHECKS
# Clocks, endpoints and loops must be clean. A port without a delay must be an asynchronous
# input or output, bounded by a set_max_delay from or to it.
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks > $report_file
set checks [open $report_file]
set found [string trim [read $checks]]
close $checks
set report [open $report_file a]
if {$found ne ""} {
  puts $report "FAIL: check_setup warns"
  incr failures
}

set bounded {}
foreach words $exceptions {
  foreach key {-from -to} {
    set at [lsearch -exact $words $key]
    if {$at >= 0} {
      foreach object [lindex $words $at+1] {
        if {![catch {get_full_name $object} name]} {
          lappend bounded $name
        }
      }
    }
  }
}
check_setup -verbose -no_input_delay -no_output_delay > $report_file.ports
set checks [open $report_file.ports]
foreach line [split [read $checks] \n] {
  if {[regexp {^  (\S+)$} $line -> port] && $port ni $bounded} {
    puts $report "FAIL: $port has no delay and no bound"
    incr failures
  }
}
close $checks
file delete $report_file.ports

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
