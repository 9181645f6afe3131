source flow/common/setup.tcl

read_verilog $flow_dir/synth.v
link_design $design
read_constraints

# SCAN FLOPS
# Flops are swapped before the outline is sized, so that the starting utilization counts them
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "floorplan: no instance $name"
  }
  return $found
}

proc place_on_grid {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round(($y - $::margin) / 0.270) * 0.270 + $::margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# OUTLINE
# Port buffers' strip, partitions in a row on the south edge, then the crossbar strip, the bank row and the north strip
set lane_master [[instance u_lane_0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bank_width 33.25
set bank_height 84.0
set channel 8.0
set pair_channel 15.0
set halo 2.0
set crossbar_strip 50.0
# The egress registers, muxes and skid buffer and the engines' beat slots come to about 5,000 um2
# under the egress pins, which a 10 um strip can't hold within 150 um of egress_tready
set north_strip 30.0
set margin 1.08
# Rows under the partitions for the buffers of their ports: the partitions' 2 um keep-out leaves five
# rows of the 13, and each partition's 130 ports need about 65 um of them
set port_strip 3.51
set side_strip 10.0

# Bank pairs keep their own pitch where the partitions come out narrower than a pair. Partition
# origins sit on a 0.432 um grid, common to the 0.054 um sites and the 0.048 um M5 tracks, so that
# the partitions' pins stay on the top's tracks, off which the router finds no access to the clock
# pins.
set origin_grid 0.432
set lane_pitch [expr {ceil(($lane_width + $channel) / $origin_grid) * $origin_grid}]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set pair_pitch [expr {max($lane_pitch, $pair_width + 2 * $halo)}]
set row_width [expr {max(8 * $lane_pitch - $channel, 8 * $pair_pitch - 2 * $halo)}]
set core_width [expr {ceil(($row_width + 2 * $side_strip) / 0.054 / 20) * 0.054 * 20}]
set bank_y [expr {$margin + $port_strip + $lane_height + $crossbar_strip + $halo}]
set core_height [expr {ceil(($port_strip + $lane_height + $crossbar_strip + $bank_height + 2 * $halo + $north_strip) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: partitions %.2f x %.2f um, die %.2f x %.2f um" $lane_width $lane_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Lane 0 at the west end, each partition on the south edge so that its lane pins face its SerDes
set lane_x [expr {$margin + ($core_width - (8 * $lane_pitch - $channel)) / 2}]
set lane_x [expr {round($lane_x / $origin_grid) * $origin_grid}]
for {set lane 0} {$lane < 8} {incr lane} {
  place_on_grid [instance u_lane_$lane] [expr {$lane_x + $lane * $lane_pitch}] [expr {$margin + $port_strip}] R0
}

# TRACE BANKS
# Pair K above partition K. Bank A is mirrored so that its pins face east, bank B faces west, and
# the pair's logic sits in the channel between them.
set pair_x [expr {$margin + ($core_width - (8 * $pair_pitch - 2 * $halo)) / 2}]
for {set pair 0} {$pair < 8} {incr pair} {
  set x [expr {$pair_x + $pair * $pair_pitch + ($pair_pitch - 2 * $halo - $pair_width) / 2}]
  place_on_grid [instance u_pair_$pair.u_bank_a.u_macro] $x $bank_y MY
  place_on_grid [instance u_pair_$pair.u_bank_b.u_macro] [expr {$x + $bank_width + $pair_channel}] $bank_y R0
}

# PAIR REGIONS
# A pair's registers, its reset synchronizer and the gates of their fan-in cones are fenced into
# the channel between its banks. Left free, placement pulls the 512 read registers toward the
# reader and puts 600 um of wire behind the banks' read data. The crossbar's second stage for the
# pair is fenced in the crossbar strip right under the channel: its AND-OR reads all eight lanes'
# 128-bit words, and 1,024 nets into the 11 um mouth of the channel left 4,000 router violations
# there. Gates keep no hierarchical name in the flat netlist, so they are found through the cones,
# which stop at registers and macros.
proc is_cone_stop {inst} {
  expr {[$inst isBlock] || [regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG|TAPCELL)} [[$inst getMaster] getName]]}
}

proc fan_in_cone {roots} {
  set members {}
  foreach inst $roots {
    dict set members $inst 1
  }
  set front $roots
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $members $source] && ![is_cone_stop $source]} {
            dict set members $source 1
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $members]
}

set second_width 64.0
set second_height 12.0
for {set pair 0} {$pair < 8} {incr pair} {
  set roots {}
  set second_roots {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isBlock]} {
      continue
    }
    if {[string match "u_pair_$pair.*" $name] || [string match "g_pair_reset\\\[$pair\\\].*" $name]} {
      lappend roots $inst
    } elseif {[string match "u_crossbar.g_second\\\[$pair\\\].*" $name]} {
      lappend second_roots $inst
    } elseif {[regexp {^u_crossbar\.pair_data\[([0-9]+)\]} $name -> bit] && $bit / 128 == $pair} {
      lappend second_roots $inst
    }
  }
  set box_a [[instance u_pair_$pair.u_bank_a.u_macro] getBBox]
  set box_b [[instance u_pair_$pair.u_bank_b.u_macro] getBBox]
  set region [odb::dbRegion_create $block pair_$pair]
  odb::dbBox_create $region [expr {[$box_a xMax] + round($halo * $dbu)}] [$box_a yMin] \
    [expr {[$box_b xMin] - round($halo * $dbu)}] [$box_a yMax]
  set area 0.0
  set members [fan_in_cone $roots]
  foreach inst $members {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "floorplan: region pair_%d holds %d cells, %.1f um2" $pair [llength $members] $area]

  # The second stage, centred under the channel at the top of the crossbar strip
  set centre [expr {([$box_a xMax] + [$box_b xMin]) / 2}]
  set region [odb::dbRegion_create $block second_$pair]
  odb::dbBox_create $region [expr {$centre - round($second_width / 2 * $dbu)}] \
    [expr {[$box_a yMin] - round(($halo + $second_height) * $dbu)}] \
    [expr {$centre + round($second_width / 2 * $dbu)}] [expr {[$box_a yMin] - round($halo * $dbu)}]
  set area 0.0
  set members [fan_in_cone $second_roots]
  foreach inst $members {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "floorplan: region second_%d holds %d cells, %.1f um2" $pair [llength $members] $area]
  if {[llength $second_roots] < 128} {
    error "floorplan: the second stage of pair $pair has [llength $second_roots] registers"
  }
}

# CROSSBAR MIDDLE STAGE
# Each lane's middle-stage register feeds all eight pairs, so every one is fenced at the middle of
# the crossbar strip, which no pair is more than about 420 um from.
set middle_width 120.0
set middle_height 16.0
set middle_x [expr {$margin + $core_width / 2 - $middle_width / 2}]
set middle_y [expr {$margin + $port_strip + $lane_height + $halo + ($crossbar_strip - $middle_height) / 2}]
set region [odb::dbRegion_create $block crossbar_middle]
odb::dbBox_create $region [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}] \
  [expr {round(($middle_x + $middle_width) * $dbu)}] [expr {round(($middle_y + $middle_height) * $dbu)}]
set roots {}
foreach inst [$block getInsts] {
  if {[string match "u_crossbar.mid_*" [string map {\\ {}} [$inst getName]]]} {
    lappend roots $inst
  }
}
set members [fan_in_cone $roots]
foreach inst $members {
  $region addInst $inst
}
puts [format "floorplan: region crossbar_middle holds %d cells" [llength $members]]

# ROWS AND TAPS
# Rows keep 2 um from every macro and partition. The channels between partitions carry wires only:
# what is left of their rows is narrower than 5 um and is dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 5.0

# PINS
# Each lane's ports sit on the south edge right under its partition's pins
set_routing_layers -signal M2-M7 -clock M4-M7
for {set lane 0} {$lane < 8} {incr lane} {
  foreach iterm [[instance u_lane_$lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^rx_} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {0.012 + round(([microns [[$iterm getBBox] xCenter]] - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.5}
    }
  }
}

# Egress and core_clk in the middle 350 um of the north edge, ring west, scan east
# The clock pins sit on an M5 track, off which the router can't reach them
set middle [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 175}] [expr {$middle + 175}]] \
  -pin_names {core_rst_n egress_tdata* egress_tkeep* egress_tlast egress_tdest* egress_tvalid egress_tready}
set_io_pin_constraint -region left:* -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set_io_pin_constraint -region right:* -pin_names {scan_clk scan_en test_mode scan_in* scan_out*}
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.5}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

run_hook floorplan
save_stage floorplan
