set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Buffers left driving nothing once a tie is cut, the tie cell at the end too, are taken out
proc drop_unloaded {net} {
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master]} {
      return
    }
    set input [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc bus_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# CLOCK DOMAINS
# A flop's domain is the clock mux at the root of its clock, found back through buffers and clock
# gates, and named after the functional clock port that the mux selects.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set domain [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : [$net getName]}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    } elseif {[regexp {^ICG} $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } else {
      set domain [$inst getName]
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          foreach bterm [$input getBTerms] {
            if {[$bterm getName] ni {scan_clk test_mode}} {
              set domain [$bterm getName]
            }
          }
        }
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# SCAN ELEMENTS
# A scan flop takes its chain at SI. A reset flop takes it at A2 of its mux, which timing-driven
# placement may have moved behind buffers or inverter pairs, so it is found back from D and the
# inversions on the way are counted.
set domains [dict create]
set sync_size [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set inversions 1
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      set inversions [expr {$inversions + ($kind eq "INV")}]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {^AO(I?)22} [[[$driver getInst] getMaster] getName] -> inverting]} {
      error "scan: reset flop [$inst getName] has no scan mux"
    }
    set inversions [expr {$inversions + ($inverting eq "I")}]
    set scan_input [[$driver getInst] findITerm A2]
  } else {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [[$inst findITerm CLK] getNet]
  dict lappend domains [clock_domain $clock] [list $x $y $name $inst $scan_input $clock [expr {$inversions % 2}]]
  if {[regexp {^(.*_sync\.stage)\[(\d+)\]} $name -> register bit]} {
    dict incr sync_size $register
  }
}

# Synchronizers have two stages, so the lower half of each stage vector is the first stage
proc first_stage {name} {
  global sync_size
  if {[regexp {^(.*_sync\.stage)\[(\d+)\]} $name -> register bit]} {
    return [expr {$bit < [dict get $sync_size $register] / 2}]
  }
  return 0
}

if {[dict size $domains] == 0} {
  error "scan: no scan flops, so the floorplan was built without the flop swap"
}

# ORDER BY PLACE
# Each domain is walked along a Hilbert curve over its flops' bounding square, the south-most domain
# first. Unlike a walk in rows, the curve stays compact where flops are sparse, so every chain, being
# one stretch of it, covers a compact region.
proc hilbert_index {order x y} {
  set index 0
  for {set half [expr {$order / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$half - 1 - $x}]
        set y [expr {$half - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc hilbert_walk {members} {
  set order 1024
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set span [expr {double(max(1, [tcl::mathfunc::max {*}$xs] - $x_low, [tcl::mathfunc::max {*}$ys] - $y_low))}]
  set keyed {}
  foreach member $members {
    lassign $member x y
    set column [expr {min($order - 1, int(($x - $x_low) / $span * $order))}]
    set row [expr {min($order - 1, int(($y - $y_low) / $span * $order))}]
    lappend keyed [list [hilbert_index $order $column $row] $member]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set order {}
dict for {domain members} $domains {
  set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
  lappend order [list $domain $mean_y]
}
set domain_order [lmap item [lsort -real -index 1 $order] {lindex $item 0}]

# The core domain goes between any two others. The lane and ring clocks have no timed crossing, and
# a lockup latch of one into a scan flop of the other was timed in the functional mode against the
# nearest pair of their edges, 0.8 ps apart (-217.5 ps at SS).
if {[llength $domain_order] > 2 && "core_clk" in $domain_order} {
  set others [lsearch -all -inline -not -exact $domain_order core_clk]
  set domain_order [concat [lrange $others 0 0] core_clk [lrange $others 1 end]]
}

set sequence {}
foreach domain $domain_order {
  set walk [hilbert_walk [dict get $domains $domain]]

  # A lockup latch or the next chain takes the domain's last flop, so that flop must not be a
  # synchronizer's first stage, whose only load has to be its second stage
  set last [expr {[llength $walk] - 1}]
  while {$last >= 0 && [first_stage [lindex $walk $last 2]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: domain $domain holds only first synchronizer stages"
  }
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
  foreach member $walk {
    lappend sequence [concat [list $domain] $member]
  }
}

# CHAIN PORTS
# Free scan_in ports, and the scan_out ports that the RTL ties low through buffers, in bit order
proc tied_low {net} {
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    return 1
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    return 1
  }
  if {[string match BUF* $master]} {
    return [tied_low [[$inst findITerm A] getNet]]
  }
  return 0
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*} $name] && ($net eq "NULL" || [$net getITermCount] == 0)} {
    lappend inputs [list [bus_index $name] $bterm]
  }
  if {[string match {scan_out\[*} $name] && [tied_low $net]} {
    lappend outputs [list [bus_index $name] $bterm]
  }
}
set inputs [lmap item [lsort -integer -index 0 $inputs] {lindex $item 1}]
set outputs [lmap item [lsort -integer -index 0 $outputs] {lindex $item 1}]
if {[llength $inputs] != $chain_count || [llength $outputs] != $chain_count} {
  error "scan: [llength $inputs] free scan inputs and [llength $outputs] tied scan outputs, $chain_count needed"
}

# CHAIN CUTS
# Equal lengths, a cut moved on past any first synchronizer stage
set total [llength $sequence]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($chain * $total + $chain_count / 2) / $chain_count}]
  while {[first_stage [lindex $sequence [expr {$cut - 1}] 3]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

# STITCH
# Each entry of the chain file gives the parity of its output against the chain's input, since
# every flop inverts and so may the path to a reset flop's mux. A lockup latch, open while its launching clock is low, follows the last flop of a
# domain wherever the chain goes on into another.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::flow_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [lindex $inputs $chain]
  set output_port [lindex $outputs $chain]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $previous
  }
  puts $report "chain $chain"
  puts $report "input [$input_port getName]"
  set parity 0
  set flops 0
  set latches 0
  set previous_domain ""
  foreach element [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {
    lassign $element domain x y name inst scan_input clock inverts
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch_name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set latch_output [odb::dbNet_create $block "${latch_name}_q"]
      connect_pin [$latch findITerm CLK] $previous_clock
      connect_pin [$latch findITerm D] $previous
      connect_pin [$latch findITerm Q] $latch_output
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "lockup $parity $previous_domain $latch_name"
      set previous $latch_output
      incr latches
    }
    set tie [$scan_input getNet]
    connect_pin $scan_input $previous
    drop_unloaded $tie
    set previous [[$inst findITerm QN] getNet]
    set parity [expr {$parity ^ $inverts}]
    puts $report "flop $parity $domain $name"
    set previous_domain $domain
    set previous_clock $clock
    set previous_inst $inst
    incr flops
  }

  # A gate at the pin drives the port in place of the tie, and holds it low outside test mode, so
  # that no functional path leaves through the chain's end.
  set tied [$output_port getNet]
  if {$tied ne "NULL"} {
    $output_port disconnect
    drop_unloaded $tied
  }
  set buffer [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  connect_pin [$buffer findITerm A] $previous
  connect_pin [$buffer findITerm B] [[$block findBTerm test_mode] getNet]
  connect_pin [$buffer findITerm Y] $port_net
  $output_port connect $port_net
  set pin [$output_port getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts $report "output [$output_port getName]"
  puts $report "end $flops $latches $parity"
  puts $report ""
  puts "scan: chain $chain [$input_port getName] to [$output_port getName], $flops flops, $latches lockup latches"
  incr lockups $latches
}
close $report
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
