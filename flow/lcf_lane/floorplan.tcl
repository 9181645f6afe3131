source flow/common/setup.tcl

read_verilog $flow_dir/synth.v
link_design $design
read_constraints

# SCAN FLOPS
# Flops are swapped before the outline is sized, so that the starting utilization counts them
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# Tall 1:2 outline at 62% utilization of the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.62
set aspect 2.0
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width / 20) * $site_width * 20}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# MACROS
# Register file pins all lie on the macro's west edge, so R0 faces them west and MY east
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_on_grid {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round(($y - $::margin) / 0.270) * 0.270 + $::margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Elastic buffer band at 40% of the height, between the lane and core logic. The macros stand
# upright at a quarter, half and three quarters of the width, each with its pins facing the logic
# column to its west, where the pointers and synchronizers sit.
set elastic [macros_of fakeregfile_32x46]
set band_y [expr {$core_y1 + 0.40 * $core_height - 16.8 / 2}]
set column 1
foreach inst $elastic {
  set x [expr {$core_x1 + $column * $core_width / 4.0 - 6.08 / 2}]
  place_on_grid $inst $x $band_y R0
  incr column
}

# Delay buffer near the east edge. Three stacked would be 101 um, more than the north region,
# so two stand stacked on the edge facing west and the third beside the upper one, also facing
# west, with a channel between them that carries the stack's pins.
set delay [macros_of fakeregfile_128x64]
set delay_channel 5.3
# Pitches are whole sites and rows, so the snapped stack never overlaps.
set delay_pitch_y [expr {ceil(33.6 / $row_height) * $row_height}]
set delay_pitch_x [expr {ceil((8.36 + $delay_channel) / $site_width) * $site_width}]
set stack_x [expr {floor(($core_x2 - 8.36) / $site_width) * $site_width}]
set stack_y [expr {round(($core_y2 - 0.06 * $core_height - 2 * $delay_pitch_y - $margin) / $row_height) * $row_height + $margin}]
place_on_grid [lindex $delay 0] $stack_x $stack_y R0
place_on_grid [lindex $delay 1] $stack_x [expr {$stack_y + $delay_pitch_y}] R0
place_on_grid [lindex $delay 2] [expr {$stack_x - $delay_pitch_x}] [expr {$stack_y + $delay_pitch_y}] R0

# ROWS AND TAPS
# Rows keep 2 um from every macro. What is left of them in the channel beside the delay-buffer
# stack is narrower than 3 um and is dropped, so the channel carries wires only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 3.0

# PINS
# Lane pins south, core, trace, deskew and scan pins north, the ring enters west and leaves east.
# Clocks enter at the middle of their edge.
set_routing_layers -signal M2-M6 -clock M4-M6
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set_io_pin_constraint -region bottom:* -group -order -pin_names [concat rx_rst_n [bus_bits rx_data 128]]
set_io_pin_constraint -region top:* -pin_names {core_rst_n trace_valid trace_last trace_credit deskew_arm
  deskew_marker deskew_release lane_locked lane_index* scan_clk scan_en test_mode scan_in* scan_out*}
set_io_pin_constraint -region top:* -group -order -pin_names [bus_bits trace_data 128]
set_io_pin_constraint -region top:* -group -order -pin_names [bus_bits timestamp 64]
# The ring pins stay in the south fifth of the side edges, where the ring node sits. Left free after
# the lane bridge's change, the placer moved them to 152 to 166 um, and in the channels between the
# partitions the top's router left ring_rst_n and ring_in_data nets unrouted beside the pins.
set_io_pin_constraint -region left:20-42 -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data*}
set_io_pin_constraint -region right:20-42 -pin_names {ring_out_valid ring_out_data*}
# The clock pins sit on an M5 track, off which the router can't reach them
set middle [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name rx_lane_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5}
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.5}

# The other pins keep 0.5 um from the clock pins. A trace_data pin placed on the track beside
# core_clk left the top's clock wire, with its wider spacing, 0.024 um from that pin's wire in every
# partition (eight M5 spacing violations at the top).
set clock_keepout [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 \
  -exclude top:[join $clock_keepout -] -exclude bottom:[join $clock_keepout -]

run_hook floorplan
save_stage floorplan
