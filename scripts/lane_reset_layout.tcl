# LANE RESET CHECK OF THE ROUTED PARTITION
# The RTL check's rule on the final database, as the timer sees its netlist in the functional mode:
# rx_rst_n and the output of every register that it clears may reach at most one endpoint of the core
# and ring domains, so that a netlist that copied lane_flush or sent a synchronizer's output to a
# second register fails. The timer's fanout walk stops at reset pins and register clock pins, so a
# register that the lane reset clears is a source of its own and its walk starts at its outputs.
# With LANE_RESET_LAYOUT_DOMAIN set to lane, a run of its own applies the RTL check's rules of the
# lane domain, with its capture stages, to the same netlist.
source flow/common/setup.tcl
read_stage final

proc check_failed {text} {
  puts "lane reset check: $text"
  puts "LANE RESET CHECK FAIL: the routed partition could not be checked"
  exit 1
}

set reset_port rx_rst_n
set block [ord::get_db_block]

# CHECKED DOMAINS
set lane_run 0
set checked_clocks {core_clk ring_clk}
set domains "core and ring domains"
if {[info exists ::env(LANE_RESET_LAYOUT_DOMAIN)] && $::env(LANE_RESET_LAYOUT_DOMAIN) ne ""} {
  if {$::env(LANE_RESET_LAYOUT_DOMAIN) ne "lane"} {
    check_failed "unknown domain $::env(LANE_RESET_LAYOUT_DOMAIN)"
  }
  set lane_run 1
  set checked_clocks {rx_lane_clk}
  set domains "lane domain"
}

# PLANTED FAULTS
# With LANE_RESET_LAYOUT_FAULT set to duplicate, lane_flush is copied in the session first (same
# clock, data and reset nets, half of its loads moved to the copy). With bypass, in the lane domain
# run, every load of each occupancy_seen bit moves onto the output net of the same wr_occupancy bit,
# which is the high-water mark before its mend. Either must make the check fail.
set fault ""
if {[info exists ::env(LANE_RESET_LAYOUT_FAULT)]} {
  set fault $::env(LANE_RESET_LAYOUT_FAULT)
}
if {$fault ne "" && $fault ne [expr {$lane_run ? "bypass" : "duplicate"}]} {
  check_failed "unknown fault $fault for the $domains"
}

# A second lane_flush register: the synchronizer's output then reaches two registers
if {$fault eq "duplicate"} {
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

# The high-water mark on the write side's occupancy again. The database escapes the brackets of its
# names, and tie cells take their register's name with a number added, so only cells with a clock pin
# are matched.
if {$fault eq "bypass"} {
  set seen [dict create]
  set occupancy [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_lane_cdc\.occupancy_seen\[(\d+)\]\$} $name -> bit]} {
      dict set seen $bit $inst
    } elseif {[regexp {^u_elastic_buffer\.wr_occupancy\[(\d+)\]\$} $name -> bit]} {
      dict set occupancy $bit $inst
    }
  }
  if {[dict size $seen] == 0 || [lsort [dict keys $seen]] ne [lsort [dict keys $occupancy]]} {
    check_failed "no matching bits of u_lane_cdc.occupancy_seen and u_elastic_buffer.wr_occupancy"
  }
  foreach bit [lsort -integer [dict keys $seen]] {
    set nets {}
    foreach register [list [dict get $seen $bit] [dict get $occupancy $bit]] {
      foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {[llength $nets] != 2} {
      check_failed "bit $bit of occupancy_seen or wr_occupancy has no single output net"
    }
    lassign $nets seen_net occupancy_net
    set moved 0
    foreach load [$seen_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $occupancy_net
        incr moved
      }
    }
    if {$moved == 0} {
      check_failed "bit $bit of occupancy_seen has no loads"
    }
    set from [string map {\\ {}} [[dict get $seen $bit] getName]]
    set to [string map {\\ {}} [[dict get $occupancy $bit] getName]]
    puts "lane reset check: planted fault, $moved loads of $from moved to the output of $to"
  }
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
  check_failed "no data or clock pins in the $domains"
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
  check_failed "no register of the [expr {$lane_run ? "lane domain" : "core or ring domain"}] is cleared by $reset_port"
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

proc register_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Fanout of a register's outputs through logic, kept for the walks of the lane domain
set fanout [dict create]
proc fanout_of {register} {
  global fanout outputs_of
  if {![dict exists $fanout $register]} {
    set pins {}
    if {[dict exists $outputs_of $register]} {
      foreach pin [get_fanout -from [dict get $outputs_of $register] -flat] {
        lappend pins [get_full_name $pin]
      }
    }
    dict set fanout $register $pins
  }
  return [dict get $fanout $register]
}

# The walk of the lane domain goes on through the registers that pass their value on
proc lane_endpoints_of {pins} {
  global lane_endpoint through output_port
  set found {}
  set walked [dict create]
  while {[llength $pins]} {
    set next {}
    foreach name $pins {
      if {[dict exists $lane_endpoint $name]} {
        lappend found [dict get $lane_endpoint $name]
      } elseif {[dict exists $output_port $name] && [string first / $name] < 0} {
        lappend found "port $name"
      } elseif {[dict exists $through $name] && ![dict exists $walked [dict get $through $name]]} {
        dict set walked [dict get $through $name] 1
        lappend next {*}[fanout_of [dict get $through $name]]
      }
    }
    set pins $next
  }
  return [lsort -unique $found]
}

# LANE DOMAIN REGISTERS
# A scan flop's SI is left out, because the functional mode holds scan_en at 0 by case analysis. The
# timer still has a setup check at SI, and its walk reaches SI from the flop before it on the chain,
# so SI is dropped once its SE is seen to be held.
#
# A register that the lane reset does not clear keeps a value across it if an asynchronous pin of its
# own is driven (the core reset) or its own output reaches its data pins (an enable). Any other is
# reloaded at every edge while the lane reset is held, and passes on at the next edge what it took.
# The register files' pins are not endpoints: the lane reset empties both pointer pairs, so nothing
# written across it is read after it.
if {$lane_run} {
  set scan_input [dict create]
  dict for {name inst} $registers {
    set scan_in [get_pins -quiet -of_objects $inst -filter "lib_pin_name==SI"]
    if {[llength $scan_in] == 0} {
      continue
    }
    set scan_enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name==SE"]
    if {[llength $scan_enable] != 1 || [sta::pin_sim_logic_value $scan_enable] ne "0"} {
      check_failed "the scan enable of $name is not held at 0"
    }
    dict set scan_input [get_full_name $scan_in] $name
  }
  if {[dict size $scan_input] == 0} {
    check_failed "no scan flop with SE and SI"
  }

  set macro_pins 0
  set lane_clock [dict create]
  foreach pin [dict keys $checked_clock] {
    set register [register_of $pin]
    if {[get_property [dict get $registers $register] is_memory]} {
      incr macro_pins
    } else {
      dict set lane_clock $pin $register
    }
  }
  set data_of [dict create]
  set scan_inputs_left 0
  foreach pin [dict keys $checked_data] {
    set register [register_of $pin]
    if {[get_property [dict get $registers $register] is_memory]} {
      incr macro_pins
    } elseif {[dict exists $scan_input $pin]} {
      incr scan_inputs_left
    } else {
      dict lappend data_of $register $pin
    }
  }
  set async_of [dict create]
  dict for {name pins} $inputs_of {
    foreach pin $pins {
      if {[dict exists $async_pin [get_full_name $pin]]} {
        dict lappend async_of $name $pin
      }
    }
  }

  set lane_register [dict create]
  set keeping 0
  set passing 0
  foreach register [lsort -unique [dict values $lane_clock]] {
    if {[dict exists $cleared_set $register]} {
      dict set lane_register $register cleared
      continue
    }
    set keeps 0
    if {[dict exists $async_of $register]} {
      foreach pin [dict get $async_of $register] {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
          set keeps 1
        }
      }
    }
    if {!$keeps && [dict exists $data_of $register]} {
      set reached [fanout_of $register]
      foreach pin [dict get $data_of $register] {
        if {[lsearch -exact $reached $pin] >= 0} {
          set keeps 1
        }
      }
    }
    if {$keeps} {
      dict set lane_register $register keeping
      incr keeping
    } else {
      dict set lane_register $register passing
      incr passing
    }
  }
  if {$keeping == 0} {
    check_failed "no register of the lane domain keeps a value across the lane reset"
  }

  # Endpoints are the clock pins of the domain's registers and the data pins of those that keep a
  # value. Loads of a capture are all their inputs but clock pins and scan inputs.
  set lane_endpoint [dict create]
  set through [dict create]
  set load_pin [dict create]
  dict for {pin register} $lane_clock {
    dict set lane_endpoint $pin "$pin (clock)"
  }
  dict for {register pins} $data_of {
    if {![dict exists $lane_register $register]} {
      continue
    }
    foreach pin $pins {
      dict set load_pin $pin $register
      switch [dict get $lane_register $register] {
        keeping {dict set lane_endpoint $pin $pin}
        passing {dict set through $pin $register}
      }
    }
  }
  dict for {register pins} $async_of {
    if {[dict exists $lane_register $register]} {
      foreach pin $pins {
        dict set load_pin [get_full_name $pin] $register
      }
    }
  }
}

# REPORT
puts "lane reset check of the routed partition: $reset_port into the $domains"
puts "reset synchronizers: [join [lsort $synchronizers] {, }]"
puts "asynchronous pins: [join [lmap {master pins} $async_names {expr {[llength $pins] ? "$master [join $pins /]" : [continue]}}] {, }]"
puts "registers cleared by the lane reset: [llength $cleared], $cleared_checked of them in the $domains"
if {$lane_run} {
  puts "endpoints in the $domains: [expr {[dict size $lane_endpoint] - [dict size $lane_clock]}] data pins, [dict size $lane_clock] clock pins, [dict size $output_port] output ports"
  puts "registers of the lane domain that keep a value across the lane reset: $keeping; traced through: $passing; macro pins not checked: $macro_pins; scan inputs not checked: $scan_inputs_left"
} else {
  puts "endpoints in the $domains: [dict size $checked_data] data pins, [dict size $checked_clock] clock pins, [dict size $output_port] output ports"
}

set sources [list [list $reset_port [get_ports $reset_port]]]
foreach register [lsort $cleared] {
  if {[dict exists $outputs_of $register]} {
    lappend sources [list $register [dict get $outputs_of $register]]
  }
}
set failed 0
set single 0
set captures {}
foreach source $sources {
  lassign $source label objects
  if {!$lane_run} {
    set reached [endpoints_of $objects]
  } elseif {$label eq $reset_port} {
    set reached [lane_endpoints_of [lmap pin [get_fanout -from $objects -flat] {get_full_name $pin}]]
  } else {
    set reached [lane_endpoints_of [fanout_of $label]]
  }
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
  foreach endpoint $reached {
    if {$lane_run && ![string match "port *" $endpoint]} {
      lappend captures [register_of [regsub { \(clock\)$} $endpoint {}]]
    }
  }
}

# A capture of the lane domain takes the lane reset's edge inside its window at any moment of its
# clock and can settle late, so its output may load one register bit of its domain only (itself, or a
# second stage)
set failed_captures 0
if {$lane_run} {
  set captures [lsort -unique $captures]
  if {[llength $captures] == 0} {
    check_failed "no source reaches a register of the lane domain"
  }
  foreach capture $captures {
    set loads {}
    foreach pin [fanout_of $capture] {
      if {[dict exists $load_pin $pin]} {
        lappend loads [dict get $load_pin $pin]
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] <= 1} {
      puts "capture $capture passes its value to [expr {[llength $loads] ? [lindex $loads 0] : "no register"}] only"
    } else {
      incr failed_captures
      puts "capture $capture passes its value to [llength $loads] register bits of its domain:"
      foreach load $loads {
        puts "  $load"
      }
    }
  }
}

if {$failed || $failed_captures} {
  set text {}
  if {$failed} {
    lappend text "$failed of [llength $sources] sources of the routed partition reach more than one endpoint"
  }
  if {$failed_captures} {
    lappend text "$failed_captures of [llength $captures] captures pass their value to more than one register bit"
  }
  puts "LANE RESET CHECK FAIL: [join $text {; }]"
  exit 1
}
puts "LANE RESET CHECK PASS: each of [llength $sources] sources of the routed partition reaches at most one endpoint, $single of them one[expr {$lane_run ? ", each of [llength $captures] captures passes its value to at most one register bit" : ""}]"
