# LANE RESET CHECK OF THE ROUTED PARTITION
# The RTL check's rule on the final database, as the timer sees its netlist in the functional mode:
# rx_rst_n and the output of every register that it clears may reach at most one endpoint of the core
# and ring domains, so that a netlist that copied lane_flush or sent a synchronizer's output to a
# second register fails. The timer's fanout walk stops at reset pins and register clock pins, so a
# register that the lane reset clears is a source of its own and its walk starts at its outputs.
# With LANE_RESET_LAYOUT_FAULT set to duplicate, lane_flush is copied in the session first (same clock,
# data and reset nets, half of its loads moved to the copy), and the check must then fail.
source flow/common/setup.tcl
read_stage final

proc check_failed {text} {
  puts "lane reset check: $text"
  puts "LANE RESET CHECK FAIL: the routed partition could not be checked"
  exit 1
}

set reset_port rx_rst_n
set checked_clocks {core_clk ring_clk}
set block [ord::get_db_block]

# PLANTED FAULT
# A second lane_flush register: the synchronizer's output then reaches two registers
if {[info exists ::env(LANE_RESET_LAYOUT_FAULT)] && $::env(LANE_RESET_LAYOUT_FAULT) ne ""} {
  if {$::env(LANE_RESET_LAYOUT_FAULT) ne "duplicate"} {
    check_failed "unknown fault $::env(LANE_RESET_LAYOUT_FAULT)"
  }
  set original ""
  foreach inst [$block getInsts] {
    if {[string match {lane_flush$*} [$inst getName]]} {
      set original $inst
    }
  }
  if {$original eq ""} {
    check_failed "no lane_flush register to copy"
  }
  set copy [odb::dbInst_create $block [$original getMaster] lane_flush_copy]
  $copy setLocation {*}[$original getLocation]
  $copy setPlacementStatus PLACED
  foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    [$copy findITerm $pin] connect $net
  }
  foreach iterm [$original getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block lane_flush_copy_$pin]
    [$copy findITerm $pin] connect $new_net
    set loads {}
    foreach load [$old_net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
      $load disconnect
      $load connect $new_net
    }
  }
  puts "lane reset check: planted fault, [$original getName] copied as lane_flush_copy"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]

if {[llength [get_ports -quiet $reset_port]] != 1} {
  check_failed "no input port $reset_port"
}

# REGISTERS
# Each register's inputs are data pins (with setup checks), clock pins, or asynchronous pins: those
# with a set or clear arc to an output, found once for each library cell from the timer's edges
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] $inst
}
if {[dict size $registers] == 0} {
  check_failed "no registers"
}
set data_pin [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pin [get_full_name $pin] 1
}
set async_names [dict create]
set async_pin [dict create]
set outputs_of [dict create]
set inputs_of [dict create]
dict for {name inst} $registers {
  set master [get_property $inst ref_name]
  set learn [expr {![dict exists $async_names $master]}]
  if {$learn} {
    dict set async_names $master {}
  }
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      dict lappend outputs_of $name $pin
      continue
    }
    if {$direction ne "input"} {
      continue
    }
    dict lappend inputs_of $name $pin
    set port [get_property [get_property $pin liberty_port] name]
    if {$learn} {
      sta::redirect_string_begin
      report_edges -from $pin
      set edges [sta::redirect_string_end]
      if {[regexp -line {^\S+ -> \S+ Reg Set/Clr} $edges]} {
        dict lappend async_names $master $port
      }
    }
  }
}
dict for {name pins} $inputs_of {
  set master [get_property [dict get $registers $name] ref_name]
  foreach pin $pins {
    set port [get_property [get_property $pin liberty_port] name]
    if {[lsearch -exact [dict get $async_names $master] $port] >= 0} {
      dict set async_pin [get_full_name $pin] $name
    }
  }
}
if {[dict size $async_pin] == 0} {
  check_failed "no register has an asynchronous pin"
}

# Endpoints of the checked domains: data pins of their registers and macros, and their clock pins. A
# data pin belongs to the clocks of the clock pin that its setup check starts at, found once for each
# library cell and pin, since a macro's write and read ports have clocks of their own.
foreach clock $checked_clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    check_failed "no clock $clock"
  }
}
set related [dict create]
set checked_data [dict create]
set checked_clock [dict create]
dict for {name pins} $inputs_of {
  set master [get_property [dict get $registers $name] ref_name]
  set pin_of [dict create]
  foreach pin $pins {
    dict set pin_of [get_property [get_property $pin liberty_port] name] $pin
  }
  foreach pin $pins {
    set full [get_full_name $pin]
    if {![dict exists $data_pin $full] || [dict exists $async_pin $full]} {
      continue
    }
    set port [get_property [get_property $pin liberty_port] name]
    if {![dict exists $related $master $port]} {
      sta::redirect_string_begin
      report_edges -to $pin
      set edges [sta::redirect_string_end]
      if {![regexp -line {^(\S+) -> (\S+) setup} $edges -> clock_port]} {
        check_failed "no setup check at $full"
      }
      dict set related $master $port $clock_port
    }
    set clock_port [dict get $related $master $port]
    if {![dict exists $pin_of $clock_port]} {
      check_failed "$full is checked against $clock_port, which $name does not have"
    }
    foreach clock [get_property [dict get $pin_of $clock_port] clocks] {
      if {[lsearch -exact $checked_clocks [get_full_name $clock]] >= 0} {
        dict set checked_data $full 1
      }
    }
  }
}
dict for {name pins} $inputs_of {
  foreach pin $pins {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        if {[lsearch -exact $checked_clocks [get_full_name $clock]] >= 0} {
          dict set checked_clock [get_full_name $pin] 1
        }
      }
    }
  }
}
if {[dict size $checked_data] == 0 || [dict size $checked_clock] == 0} {
  check_failed "no data or clock pins in the core and ring domains"
}
set output_port [dict create]
foreach port [all_outputs] {
  dict set output_port [get_full_name $port] 1
}

# LANE RESET NETS
# The port's fanout, then the fanout of every register that it clears and whose outputs reach an
# asynchronous pin (a reset synchronizer), until nothing is added
set reset_pins [dict create]
foreach pin [get_fanout -from [get_ports $reset_port] -flat] {
  dict set reset_pins [get_full_name $pin] 1
}
set synchronizers {}
set changed 1
while {$changed} {
  set changed 0
  set cleared {}
  dict for {pin register} $async_pin {
    if {[dict exists $reset_pins $pin] && [lsearch -exact $cleared $register] < 0} {
      lappend cleared $register
    }
  }
  foreach register $cleared {
    if {[lsearch -exact $synchronizers $register] >= 0 || ![dict exists $outputs_of $register]} {
      continue
    }
    set reached [get_fanout -from [dict get $outputs_of $register] -flat]
    set found 0
    foreach pin $reached {
      if {[dict exists $async_pin [get_full_name $pin]]} {
        set found 1
      }
    }
    if {$found} {
      lappend synchronizers $register
      foreach pin $reached {
        dict set reset_pins [get_full_name $pin] 1
      }
      set changed 1
    }
  }
}
set cleared_set [dict create]
foreach register $cleared {
  dict set cleared_set $register 1
}
set cleared_checked 0
foreach register $cleared {
  foreach pin [dict get $inputs_of $register] {
    if {[dict exists $checked_clock [get_full_name $pin]]} {
      incr cleared_checked
      break
    }
  }
}
if {$cleared_checked == 0} {
  check_failed "no register of the core or ring domain is cleared by $reset_port"
}

# SOURCES AND ENDPOINTS
proc endpoints_of {objects} {
  global checked_data checked_clock output_port cleared_set
  set found {}
  foreach pin [get_fanout -from $objects -flat -endpoints_only] {
    set name [get_full_name $pin]
    set register [join [lrange [split $name /] 0 end-1] /]
    if {[dict exists $checked_clock $name]} {
      lappend found "$name (clock)"
    } elseif {[dict exists $checked_data $name] && ![dict exists $cleared_set $register]} {
      lappend found $name
    } elseif {[dict exists $output_port $name] && [llength [get_ports -quiet $name]] == 1} {
      lappend found "port $name"
    }
  }
  return [lsort -unique $found]
}

puts "lane reset check of the routed partition: $reset_port into the core and ring domains"
puts "reset synchronizers: [join [lsort $synchronizers] {, }]"
puts "asynchronous pins: [join [lmap {master pins} $async_names {expr {[llength $pins] ? "$master [join $pins /]" : [continue]}}] {, }]"
puts "registers cleared by the lane reset: [llength $cleared], $cleared_checked of them in the core and ring domains"
puts "endpoints in the core and ring domains: [dict size $checked_data] data pins, [dict size $checked_clock] clock pins, [dict size $output_port] output ports"

set sources [list [list $reset_port [get_ports $reset_port]]]
foreach register [lsort $cleared] {
  if {[dict exists $outputs_of $register]} {
    lappend sources [list $register [dict get $outputs_of $register]]
  }
}
set failed 0
set single 0
foreach source $sources {
  lassign $source label objects
  set reached [endpoints_of $objects]
  if {[llength $reached] == 1} {
    incr single
    puts "source $label reaches [lindex $reached 0] only"
  } elseif {[llength $reached] > 1} {
    incr failed
    puts "source $label reaches [llength $reached] endpoints:"
    foreach endpoint $reached {
      puts "  $endpoint"
    }
  }
}
if {$failed} {
  puts "LANE RESET CHECK FAIL: $failed of [llength $sources] sources of the routed partition reach more than one endpoint"
  exit 1
}
puts "LANE RESET CHECK PASS: each of [llength $sources] sources of the routed partition reaches at most one endpoint, $single of them one"
