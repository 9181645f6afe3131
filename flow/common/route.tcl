source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/route_repair.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints
define_timing_scenes
propagate_clocks
set reports $flow_dir/route_reports
file mkdir $reports

set_level_layers
if {$upper_layer_rc} {
  set_upper_layer_rc
}

# REGISTER FILE PIN EDGES
# Where an M5 track crosses a register file's pin, the router drops a via onto the pin, and the
# via's M4 end then meets the macro's own supply rails 48 nm inside. A V4 blockage over the pin
# strip keeps the vias outside, on the wires that leave the pins.
set block [ord::get_db_block]
set via_layer [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend boxes [$iterm getBBox]
    }
  }
  if {![llength $boxes]} {
    continue
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x_min <= [[$inst getBBox] xMin]} {
    set x_max [expr {$x_max + 100}]
  } else {
    set x_min [expr {$x_min - 100}]
  }
  odb::dbObstruction_create $block $via_layer $x_min $y_min $x_max $y_max
}

# PARTITION SIDE PINS
# A wire that climbed beside a partition's side edge on M3 met an M4 pin there through a 39 nm stub,
# whose line end broke the end-of-line keep-out at the partition's blockage (u_lane_5 ring_rst_n, run
# r29). M3 and V3 are kept 0.3 um clear of the edge beside each side pin, so that the wire reaches the
# pin along M4.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set clear [expr {round(0.3 * $dbu)}]
set margin [expr {round(0.15 * $dbu)}]
set side_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] <= [$outline xMin]} {
      set x0 [expr {[$outline xMin] - $clear}]
      set x1 [$outline xMin]
    } elseif {[$box xMax] >= [$outline xMax]} {
      set x0 [$outline xMax]
      set x1 [expr {[$outline xMax] + $clear}]
    } else {
      continue
    }
    foreach layer {M3 V3} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [expr {[$box yMin] - $margin}] $x1 \
        [expr {[$box yMax] + $margin}]
    }
    incr side_pins
  }
}
puts "partition side pins kept clear on M3 and V3: $side_pins"

# GLOBAL ROUTE
run_hook global_route
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
# Flat timing at the top reads hold inside a partition a few ps worse than the partition alone, so
# hold is repaired to 15 ps here
estimate_parasitics -global_routing
read_timing_modes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
keep_in_regions
detailed_placement
check_placement -verbose

# DECAP AND FILL
# Decap cells go in before detailed routing, so the router sees their metal. Each gap takes the
# threshold flavor of its neighbours.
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
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair; the check stays
# in the record
check_antennas -report_file $reports/antenna.txt

# DETAILED ROUTE
set_thread_count $route_threads
route_touched
global_connect
save_stage route

# ROUTING SUMMARY
# Overflow is counted in gcell edges of the last global route, which goes on past them
set summary [open $reports/summary.txt w]
puts $summary "global route overflow      [count_markers $reports/congestion.rpt]"
puts $summary "router violations          [count_markers $reports/drc.rpt]"
close $summary
