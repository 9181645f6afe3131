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
# Ends under 3 ps are repaired to it and ends above it get nothing. Padded to a positive margin as a
# whole, the top took 8,444 buffers where no hold failed, some on the partition ports, whose reroute
# left 1,040 opens; repaired to -0.1 ps, one egress output came out at -0.3 ps at FF in the final
# report's extraction (run r19).
set eco_hold_margin 3
set eco_hold_missed_only 1

# SIZING ROUND
# Extracted after the router, the egress outputs came out 2 ps short of the first round (run r17)
set eco_sizing_round 1

# PARTITION INPUTS
# Hold at the partitions' pins is kept 15 ps clear of zero in both modes, for the 8 ps by which
# sign-off's extraction judged the scan input to u_lane_6 worse than the ECO's (run r17)
set eco_partition_hold_margin 15

# EGRESS CLOCK ON THE ROUTED WIRES
# The tree step sets the egress registers' insertion with delay buffers ahead of their tap, on wires
# estimated from the placement, and the routed tree came out 22 ps later than that estimate (run r17:
# 570 ps estimated, 585 to 599 ps routed, against 550 +/- 25 ps). On the extracted wires the ECO
# measures the registers' mean at the slow corner and takes out, or adds, delay buffers ahead of the
# tap until the mean lies within 12 ps of 550 ps, and the router then goes over the nets it touched.
source flow/fethiye_lcf/clock.tcl
proc eco_clock_tuning {log} {
  set target 550.0
  set tolerance 12.0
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
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[string match u_egress.* [string map {\\ {}} [get_full_name $pin]]]} {
      if {$index % 16 == 0} {
        lappend samples $pin
      }
      incr index
    }
  }
  set mean [core_arrival $samples]
  puts $log [format "%-28s %.1f ps over %d registers" "egress clock, routed" $mean [llength $samples]]

  # The delay buffers ahead of the tap, nearest first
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
  set removed 0
  foreach inst $chain {
    if {$mean - $target <= $tolerance} {
      break
    }
    set in_pin [get_pins [$inst getName]/A]
    set out_pin [get_pins [$inst getName]/Y]
    set stage [expr {[core_arrival [list $out_pin]] - [core_arrival [list $in_pin]]}]
    if {$mean - $stage < $target - $tolerance} {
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
    set mean [expr {$mean - $stage}]
    incr removed
  }
  set added 0
  while {$target - $mean > $tolerance && $added < 4} {
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins [$tap getName]/A]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_eco -net_name clkdelay_eco_net
    set mean [expr {$mean + 30.0}]
    incr added
  }
  puts $log [format "%-28s %d delay buffers out, %d in, %.1f ps expected" "egress clock, tuned" $removed $added $mean]
}
