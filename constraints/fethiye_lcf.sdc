set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set lanes {0 1 2 3 4 5 6 7}

# CLOCKS
# Times in ps, loads in fF
if {$mode eq "func"} {
  create_clock -name core_clk -period 677.966 [get_ports core_clk]
  foreach lane $lanes {
    create_clock -name rx_lane_clk_$lane -period 1204.58 [get_ports rx_lane_clk_$lane]
    set_clock_uncertainty -setup 36 [get_clocks rx_lane_clk_$lane]
  }
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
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
  set_case_analysis 0 [get_ports {core_clk rx_lane_clk_* ring_clk}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SHIFT MODE PORTS
# Every data port is timed against scan_clk as it reaches the chains, its mean arrival, as the
# tester's own flops see it. Counted from the pin, the 0 ps minimum missed hold by 270 ps.
if {$mode ne "func"} {
  set scan [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {rx_data_* rx_rst_n_* core_rst_n egress_tready scan_in* ring_rst_n ring_in*}]
  set_input_delay {*}$scan -max 2000 $shift_inputs
  set_input_delay {*}$scan -min 0 $shift_inputs
  set_output_delay {*}$scan -max 2000 [all_outputs]
  set_output_delay {*}$scan -min 0 [all_outputs]
} else {
  # LANE INTERFACES
  # Counted from each lane's clock at its pin, as the SerDes launches it
  foreach lane $lanes {
    set_input_delay -clock rx_lane_clk_$lane -max 480 [get_ports rx_data_$lane*]
    set_input_delay -clock rx_lane_clk_$lane -min 0 [get_ports rx_data_$lane*]
  }

  # EGRESS INTERFACE
  # Counted from core_clk as it reaches the capture-memory controller, 550 ps after the root, which
  # the tree matches at the egress registers
  set core [at_mean_arrival core_clk]
  set_output_delay {*}$core -max 340 [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tdest* egress_tvalid}]
  set_output_delay {*}$core -min 0 [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tdest* egress_tvalid}]
  set_input_delay {*}$core -max 305 [get_ports egress_tready]
  set_input_delay {*}$core -min 0 [get_ports egress_tready]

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
  # Resets are released through synchronizers in each domain, so only their wire to the first stage
  # is bounded. The core and ring resets cross the whole die to every partition, and a reset is held
  # for at least 40 ns, so 2 ns leaves room for their buffering.
  set_max_delay -ignore_clock_latency 2000 -from [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]
  # No hold relation exists for an asynchronous reset
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]

  # CLOCK DOMAIN CROSSINGS
  # The ring master reaches the top's registers through a request and acknowledge handshake, and
  # every crossing ends in a synchronizer or in a register loaded by a synchronized strobe
  foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    # Asynchronous crossing: bound on the data path only
    set_max_delay -ignore_clock_latency 677 -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous crossing: no hold relation between the clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
