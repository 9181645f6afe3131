source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/route_repair.tcl
set eco_hold_missed_only 0
set eco_round_setup_margin 0
set eco_round_hold_buffers 0
source flow/$design/eco.tcl
read_stage route

# ENGINEERING CHANGE ON THE ROUTED DATABASE
# The last misses are repaired on extracted wires: slew and capacitance, setup and hold in the
# functional mode, then hold in the shift mode with no cell sized down. Only the nets whose pins
# changed or moved lose their wires, and the router routes them again around the rest.
set ::clock_tree_built 1
read_constraints
set timing_modes {func}
define_timing_scenes
propagate_clocks
set_level_layers
if {$upper_layer_rc} {
  set_upper_layer_rc
}
set block [ord::get_db_block]
set reports $flow_dir/eco_reports
file mkdir $reports

proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::flow_dir/eco_before.spef
  foreach scene $::defined_scenes {
    read_spef -corner $scene $::flow_dir/eco_before.spef
  }
}

# Each net's pins and where their cells stand, to find what the repairs touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_extracted
read_timing_modes
set log [open $reports/eco.txt w]
puts $log "state                        worst slack over the loaded scenes, ps"
puts $log [format "%-28s setup %8.1f hold %8.1f" "routed, functional" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
set before [net_pins]

remove_fillers
global_route -start_incremental

# CLOCK TUNING
# Where the level sets a clock's insertion on the routed wires, that comes first, so that every
# repair below sees it
if {[llength [info procs eco_clock_tuning]]} {
  eco_clock_tuning $log
}

# PORT BUFFERS
# Timing repair after placement may take a port's buffer out, as it did at egress_tready, or fold it
# into the gate before it, as the ECO's setup repair did at four egress outputs (run r17). Where the
# level's settings ask for it, each is put back and every port's buffer, whatever its name, is kept
# from here on; the check runs again after the last repair. Ports wired straight to partition pins
# got theirs in the rows under the partitions at placement.
proc port_buffers {log when} {
  if {!$::eco_port_buffers} {
    return
  }
  set added 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1 &&
        [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
      continue
    }
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name port_buffer_eco -net_name port_net_eco
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -buffer_name port_buffer_eco -net_name port_net_eco
    }
    incr added
  }
  set kept 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      [[lindex $iterms 0] getInst] setDoNotTouch 1
      incr kept
    }
  }
  puts $log [format "%-28s %d put back, %d kept" "port buffers, $when" $added $kept]
}
port_buffers $log "first"

proc port_buffers_sizable {} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      [[lindex $iterms 0] getInst] setDoNotTouch 0
    }
  }
}

# HOLD BUFFERS ON FAILING SETUP PATHS
# Hold was repaired to 15 ps on estimated wires. Where such buffers now cost setup (the timestamp
# inputs, on a window of 155 ps), they are taken out and hold is repaired again to the ECO's margin.
# Every failing endpoint's worst path is searched: the hundred worst paths alone left 1,018 egress
# outputs up to 21 ps short behind their hold buffers (run r19).
proc remove_setup_padding {log when} {
  set padding {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] && $name ni $padding} {
        lappend padding $name
      }
    }
  }
  puts $log [format "%-28s %d" "hold buffers taken out$when" [llength $padding]]
  if {[llength $padding]} {
    remove_buffers {*}$padding
  }
}
remove_setup_padding $log ""
# The nets that the repairs touch are routed again, and a first trial lost 4.6 ps of setup in that
# reroute, so setup is repaired to a margin of 10 ps
repair_design

# TEST CONTROL TREES
# The test controls are held by case analysis in both modes, so no repair sees the slew on their
# nets, which sign-off measures: 19 scan-mux pins of the partition were at 357 ps against 320. The
# level's controls are left free for this one step, repaired to the level's margin.
unset_case_analysis [get_ports $eco_test_controls]
repair_design -slew_margin $eco_test_slew_margin
set_case_analysis 0 [get_ports $eco_test_controls]

repair_timing -setup -setup_margin 10

# Hold is repaired only where it fails, to the level's margin. Where the level's settings ask for it,
# every end under the margin is repaired and no other end is padded, with the layout engine's options
# for that from its hook.
set eco_hold_options {}
run_hook eco_hold
proc repair_failing_hold {args} {
  set options {}
  set below 0.0
  if {$::eco_hold_missed_only} {
    set options $::eco_hold_options
    set below $::eco_hold_margin
  }
  if {[sta::worst_slack_cmd min] * 1e12 < $below} {
    repair_timing -hold -hold_margin $::eco_hold_margin {*}$options {*}$args
  }
}
repair_failing_hold
puts $log [format "%-28s setup %8.1f hold %8.1f" "repaired, functional" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# SHIFT MODE
# Its scenes join the functional ones, so its hold buffers are checked against functional setup.
# The extracted wires are read into them after the functional repairs, and the nets those changed
# go without wires there until the router has been through.
set timing_modes {func shift}
define_timing_scenes
propagate_clocks
foreach {scene mode corner} $timing_scenes {
  if {$mode eq "shift"} {
    read_spef -corner $scene $flow_dir/eco_before.spef
  }
}
read_timing_modes
repair_failing_hold -skip_size_down

# PARTITION INPUTS
# Hold at a partition's pin is judged from its timing view, and sign-off's own extraction came out
# 8 ps worse than the ECO's there (run r17: +4.4 ps here, -4.0 ps at the fast corner in the shift
# mode for scan_in[25] at u_lane_6). Where the level's settings give a margin, a pin that meets hold
# by less gets a delay buffer right before it, a round at a time, unless its setup slack can't pay.
# Paths are searched in the scenes of both modes: without -scenes only the present mode's are.
proc pad_partition_pins {log margin} {
  set padded 0
  for {set round 0} {$round < 6} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin \
        -scenes $::defined_scenes] {
      set pin [get_property $path endpoint]
      set iterm [$::block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] ||
          [string match fake* [[[$iterm getInst] getMaster] getName]] || [get_full_name $pin] in $pins} {
        continue
      }
      set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes $::defined_scenes] 0]
      if {$setup ne "" && [get_property $setup slack] < 3 * $margin} {
        puts $log "partition pin [get_full_name $pin]: hold [get_property $path slack] ps, setup [get_property $setup slack] ps, not padded"
        continue
      }
      lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name hold_partition \
        -net_name hold_partition_net
      incr padded
    }
  }
  puts $log [format "%-28s %d delay buffers" "partition pins padded" $padded]
}
if {[info exists eco_partition_hold_margin]} {
  pad_partition_pins $log $eco_partition_hold_margin
}
puts $log [format "%-28s setup %8.1f hold %8.1f" "repaired, both modes" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

keep_in_regions
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires
proc rewire_touched {before} {
  set touched 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}
puts $log "nets rewired                 [rewire_touched $before]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# FILL AND ROUTE
set fill_cells {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $route_threads
route_touched
global_connect

# SIZING ROUNDS
# Extracted again after the router, setup can come out a few ps short of the repair's figure. Where
# the level's settings ask for it, setup is repaired again by sizing alone, so that no buffer is
# added or taken out and hold keeps its padding, and the router goes over the nets that it touched.
# Extraction drops the router's patches, so the router always runs again after it. A round follows
# the first only while setup still misses: a crossbar net of 113 um, rerouted after the first round,
# left a path 16.3 ps short (run r21). Hold that the reroute left short is repaired in the same
# round, where a cell may also be sized: a timestamp input of the partition missed hold in the shift
# mode by 1.9 ps with 17 ps of setup in hand, less than a delay buffer costs at the slow corner, and
# the shift mode's repair above sizes no cell down (run r29).
set sizing_round 0
while {$sizing_round < $eco_sizing_rounds} {
  read_extracted
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts $log [format "%-28s setup %8.1f hold %8.1f" "routed, round $sizing_round" $setup $hold]
  if {$sizing_round > 0 && $setup >= $eco_round_setup_margin && $hold >= 0} {
    break
  }
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  # Where the level's settings ask for it, hold buffers on paths that now miss setup come out first,
  # and hold is padded again below where it then fails
  if {$eco_round_hold_buffers} {
    remove_setup_padding $log ", round $sizing_round"
  }
  # Sizing alone can't take a port's buffer out, so the port buffers are free to be sized here: kept
  # as they were, the egress_tready buffer (BUFx4 at RVT) stayed 46 ps long on a path 9.8 ps short
  # (run r19)
  port_buffers_sizable
  repair_timing -setup -setup_margin 10 -sequence {size vt_swap}
  repair_failing_hold
  port_buffers $log "after sizing"
  keep_in_regions
  detailed_placement
  check_placement -verbose
  puts $log "nets rewired after sizing    [rewire_touched $before]"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_touched
  global_connect
  incr sizing_round
}
save_stage eco
if {$eco_sizing_rounds} {
  read_extracted
  puts $log [format "%-28s setup %8.1f hold %8.1f" "sized and routed again" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
file delete $flow_dir/eco_before.spef

puts $log "router violations            [count_markers $reports/drc.rpt]"
close $log
