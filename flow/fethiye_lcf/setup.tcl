# LAYERS
# Signals stay below M7. M8 and M9 carry only the power mesh, and have no resistance in the
# platform's values, so they get the extraction rules' values wherever wires are extracted.
set signal_layers M2-M7
set clock_layers M4-M7
set upper_layer_rc 1

# PLACEMENT
set place_density 0.65
# 233 of the top's 1,032 AND4 cells gathered in 130 um2 of the north strip, by the second reader, and
# the router left a short there after five calls (run r29), so each keeps a free site on either side
set place_padding {AND4x1_ASAP7_75t_R AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL}
set place_path_reports {egress_tready}

# SPARE CELLS
# Groups of 18 cells, 792 in all (about 1% of the top's cells): the crossbar strip, the north strip
# by the readers and the egress control, the deskew controller, and the register ring (register
# block, bridge and ring master) with the time base
set spare_groups {
  u_crossbar 10 u_reader_0 5 u_reader_1 5 u_egress 6 u_deskew_ctrl 4 u_top_regs 6 u_reg_bridge 2
  u_ring_master 4 u_time_base 2
}

# ROUTING
# The router's result depends on its thread count, so the count is fixed for each level: eight at
# the top, whose routing took 15 minutes on four
set route_threads 8

# SHIFT MODE HOLD
# Repaired in the shift mode alone, hold buffers behind the egress select registers left the egress
# outputs 118 ps short of setup (run r19), so the functional scenes stay loaded
set shift_hold_modes {func shift}
