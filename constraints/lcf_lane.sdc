set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# Times in ps, loads in fF
if {$mode eq "func"} {
  create_clock -name core_clk -period 677.966 [get_ports core_clk]
  create_clock -name rx_lane_clk -period 1204.58 [get_ports rx_lane_clk]
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -setup 36 [get_clocks rx_lane_clk]
  set_clock_uncertainty -setup 120 [get_clocks ring_clk]
} else {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 20 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode: the clock muxes pass the functional clocks and scan is off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the scan clock and chain inputs stay low
  set_case_analysis 0 [get_ports {scan_clk scan_in*}]
} else {
  # Shift mode: every clock mux selects scan_clk and the reset synchronizers are held inactive
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: scan enable held high
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the functional clocks stay low behind the clock muxes
  set_case_analysis 0 [get_ports {core_clk rx_lane_clk ring_clk}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, since the top's own cells drive these pins
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SHIFT MODE PORTS
# Every data port is timed against scan_clk as it reaches the chains, its mean arrival, as the
# tester's own flops see it. Counted from the pin, the 0 ps minimum missed hold by 270 ps.
if {$mode ne "func"} {
  set scan [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {rx_data* rx_rst_n core_rst_n trace_credit deskew_arm deskew_release timestamp* lane_index* scan_in* ring_rst_n ring_in*}]
  set_input_delay {*}$scan -max 2000 $shift_inputs
  set_input_delay {*}$scan -min 0 $shift_inputs
  set_output_delay {*}$scan -max 2000 [all_outputs]
  set_output_delay {*}$scan -min 0 [all_outputs]
} else {
  # LANE INTERFACE
  # Counted from rx_lane_clk at the partition pin, as the SerDes launches it
  set_input_delay -clock rx_lane_clk -max 480 [get_ports rx_data*]
  set_input_delay -clock rx_lane_clk -min 0 [get_ports rx_data*]

  # TRACE AND DESKEW INTERFACE
  # Each pin has a register at both ends. The release and the time base leave the top's share of one
  # cycle for up to 350 um of top wiring, and the lock and marker flags reach the deskew controller.
  set core [at_mean_arrival core_clk]
  set_input_delay {*}$core -max 450 [get_ports {deskew_release timestamp*}]
  set_input_delay {*}$core -max 350 [get_ports {deskew_arm trace_credit}]
  set_input_delay {*}$core -min 0 [get_ports {deskew_release timestamp* deskew_arm trace_credit}]
  set_output_delay {*}$core -max 350 [get_ports {trace_data* trace_valid trace_last}]
  set_output_delay {*}$core -max 450 [get_ports {deskew_marker lane_locked}]
  set_output_delay {*}$core -min 0 [get_ports {trace_data* trace_valid trace_last deskew_marker lane_locked}]

  # RING INTERFACE
  set ring [at_mean_arrival ring_clk]
  set_input_delay {*}$ring -max 2000 [get_ports ring_in*]
  set_input_delay {*}$ring -min 0 [get_ports ring_in*]
  set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
  set_output_delay {*}$ring -min 0 [get_ports ring_out*]

  # SCAN OUTPUTS
  # The chain ends carry no function in this mode. They get a nominal 200 ps budget against core_clk,
  # and a chain that ends in another domain meets the crossing bounds below.
  set_output_delay -clock core_clk -max 200 [get_ports scan_out*]
  set_output_delay -clock core_clk -min 0 [get_ports scan_out*]

  # ASYNCHRONOUS INPUTS
  if {[info exists ::timing_view] && $::timing_view} {
    # Timing views time the resets and lane_index as inputs of their own domain, so that the view
    # has a check at each of these pins for the top's bounds to end on
    set_input_delay -clock core_clk 0 [get_ports {core_rst_n lane_index*}]
    set_input_delay -clock rx_lane_clk 0 [get_ports rx_rst_n]
    set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
  } else {
    # Resets are released through synchronizers in each domain, so only their wire to the first stage is bounded
    set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
    # No hold relation exists for an asynchronous reset
    set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
    # lane_index is tied at the top and never switches, so it is bounded like a reset
    set_max_delay -ignore_clock_latency 500 -from [get_ports lane_index*]
    # No hold relation exists for a static input
    set_false_path -hold -from [get_ports lane_index*]
  }

  # CLOCK DOMAIN CROSSINGS
  # The lane, core and ring clocks are asynchronous. Every crossing ends in a synchronizer or in a
  # register loaded by a synchronized strobe, so the data path is bounded to one core period.
  foreach {from to} {rx_lane_clk core_clk core_clk rx_lane_clk ring_clk core_clk core_clk ring_clk} {
    # Asynchronous crossing: bound on the data path only
    set_max_delay -ignore_clock_latency 677 -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous crossing: no hold relation between the clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # GRAY POINTER BUSES
  # The elastic buffer's pointers cross in Gray code straight from their registers into the first
  # synchronizer stage. No pipelining can help them, so each bit is held to 600 ps from its source flop.
  foreach {source sync} {write_gray u_write_pointer_sync read_gray u_read_pointer_sync} {
    # Gray pointer crossing: tighter bound than the other crossings
    set_max_delay -ignore_clock_latency 600 -from [get_cells *.$source\[*] -to [get_cells *.$sync.stage*]
  }

  # TIMEOUT LOOP
  # A hold that times out must free an entry before the write side fills. near_full into the core
  # domain and the read pointer back may take 902 ps together, and these bounds leave 252 ps of it
  # for clock skew in the two domains (Sizes and margins in the specification).
  # Timeout loop: near_full into its synchronizer
  set_max_delay -ignore_clock_latency 250 -from [get_cells *.near_full?*] -to [get_cells *.u_near_full_sync.stage*]
  # Timeout loop: read pointer into its synchronizer, within the Gray bound
  set_max_delay -ignore_clock_latency 400 -from [get_cells *.read_gray\[*] -to [get_cells *.u_read_pointer_sync.stage*]
}
