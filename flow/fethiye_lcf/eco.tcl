# PORT BUFFERS
# A port that meets anything but one buffer of its own gets one again
set eco_port_buffers 1

# TEST CONTROL TREES
# Besides scan_en, 17 pins of the top's test_mode tree were at up to 407 ps. The scan inputs, held
# low in the functional mode, cross the die to the partitions' chains, and 3 pins on them were at up
# to 350 ps.
set eco_test_controls {scan_en test_mode scan_in*}

# The ECO's own extraction judged 14 pins of the scan_en tree within 320 ps, and sign-off's came out
# up to 12 ps over (run r12). Their repair keeps 8% of the limit, 26 ps, in hand.
set eco_test_slew_margin 8

# HOLD MARGIN
# Ends under 8 ps are repaired to it and ends above it get nothing. Padded to a positive margin as a
# whole, the top took 8,444 buffers where no hold failed, some on the partition ports, whose reroute
# left 1,040 opens; repaired to -0.1 ps, one egress output came out at -0.3 ps at FF in the final
# report's extraction (run r19). Sign-off's extraction judged two scan inputs of the egress
# registers 5.3 ps worse than the ECO's, -2.0 ps at SS after a repair to 3 ps (run r26).
set eco_hold_margin 8
set eco_hold_missed_only 1

# SIZING ROUNDS
# Extracted after the router, the egress outputs came out 2 ps short of the first round (run r17),
# and a crossbar path 16.3 ps short of the sizing round (run r21)
set eco_sizing_rounds 3

# A hold buffer that the tree step put on a select register's net to 13 egress outputs, with 38 ps of
# hold in hand through it, left egress_tdata[54] 2.2 ps short of setup after every sizing round (run
# r31), since the ECO takes hold buffers off failing paths only before its first repair
set eco_round_hold_buffers 1

# PARTITION INPUTS
# Hold at the partitions' pins is kept 15 ps clear of zero in both modes, for the 8 ps by which
# sign-off's extraction judged the scan input to u_lane_6 worse than the ECO's (run r17)
set eco_partition_hold_margin 15

# EGRESS CLOCK ON THE ROUTED WIRES
# The tree step sets the egress registers' insertion with delay buffers ahead of their tap, on wires
# estimated from the placement, and the routed tree came out 22 ps later than that estimate (run r17:
# 570 ps estimated, 585 to 599 ps routed, against 550 +/- 25 ps). On the extracted wires the ECO
# measures the registers' mean at the slow corner before its repairs and moves it to within 4 ps of
# its target (below), and the router then goes over the nets it touched. The target follows the
# routed mean of the top's other registers.
source flow/fethiye_lcf/clock.tcl

# The delay buffers ahead of the egress tap, nearest first
proc tap_delays {tap} {
  set chain {}
  set input [$tap findITerm A]
  while {1} {
    set inst ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match clkdelay_* [$inst getName]] || [string match clkdelay_scan* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set input [$inst findITerm A]
  }
  return $chain
}

proc eco_clock_tuning {log} {
  set delay_cell BUFx2_ASAP7_75t_R
  set tap ""
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_egress_tap* [$inst getName]]} {
      set tap $inst
    }
  }
  if {$tap eq ""} {
    error "egress clock: no tap"
  }
  set samples {}
  set top_samples {}
  set index 0
  set top_index 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[string match u_egress.* [string map {\\ {}} [get_full_name $pin]]]} {
      if {$index % 16 == 0} {
        lappend samples $pin
      }
      incr index
    } elseif {![get_property [$pin instance] is_macro]} {
      if {$top_index % 40 == 0} {
        lappend top_samples $pin
      }
      incr top_index
    }
  }
  # The egress registers follow the routed mean of the top's other registers, 8 ps ahead of it, and
  # stay within 538 to 555 ps: sign-off holds each within 33.9 ps of the top's mean, and the
  # specification within 25 ps of 550 ps. The egress outputs are timed from the same mean, and at 2.3
  # ps after it one output was left 0.8 ps short of setup with 11 ps of hold in hand (run r21).
  set top_mean [core_arrival $top_samples]
  set target [expr {min(555.0, max(538.0, $top_mean - 8.0))}]
  puts $log [format "%-28s %.1f ps over %d registers, egress target %.1f ps" "top clock, routed" $top_mean \
    [llength $top_samples] $target]
  set mean [core_arrival $samples]
  puts $log [format "%-28s %.1f ps over %d registers" "egress clock, routed" $mean [llength $samples]]

  # Whole delay buffers ahead of the tap come out, or go in, about 24 ps each, as long as the mean
  # stays at or above the target less 4 ps
  set removed 0
  foreach inst [tap_delays $tap] {
    if {$mean - $target <= 4.0} {
      break
    }
    set stage [expr {[core_arrival [list [get_pins [$inst getName]/Y]]] - [core_arrival [list [get_pins [$inst getName]/A]]]}]
    if {$mean - $stage < $target - 4.0} {
      break
    }
    # The buffer's loads move to its input net, and the buffer and its output net go
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach load [$out_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set mean [core_arrival $samples]
    incr removed
  }
  set added 0
  while {$target - $mean > 4.0 && $added < 4} {
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins [$tap getName]/A]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_eco -net_name clkdelay_eco_net
    set mean [core_arrival $samples]
    incr added
  }

  # In finer steps each RVT delay buffer ahead of the tap may take its LVT twin (about 6 ps faster)
  # or its SLVT twin (about 10 ps), with the same footprint and wires, until the mean lies within 4 ps
  # of the target. In run r21 the registers came to 568.5 ps routed, against a target of 538 ps, and
  # a whole buffer less left them 6.5 ps late.
  set swapped 0
  foreach inst [tap_delays $tap] {
    if {$mean - $target <= 4.0} {
      break
    }
    if {![regexp {^(.+)_R$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set flavor [expr {$mean - $target > 8.0 ? "SL" : "L"}]
    $inst swapMaster [[ord::get_db] findMaster ${stem}_$flavor]
    set mean [core_arrival $samples]
    incr swapped
  }
  puts $log [format "%-28s %d delay buffers out, %d in, %d faster, %.1f ps" "egress clock, tuned" \
    $removed $added $swapped $mean]
}
