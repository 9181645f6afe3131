# LAYERS
# Signals stay below the partition's M6 supply pins
set signal_layers M2-M6
set clock_layers M4-M6
set upper_layer_rc 0

# PLACEMENT
set place_density 0.70
set place_path_reports {}

# SPARE CELLS
# Groups of 18 cells, 720 in all (about 1% of the partition's cells): 28 groups by the register
# block, ring node and bridge, the error counters, the deskew and elastic buffer, the flit control,
# the lane bridge and the front end's lock control, and 12 spread over the whole row area
set spare_groups {
  u_regs 6 u_reg_bridge 2 u_ring_node 2 u_error_count 4 u_elastic_buffer 4 u_flit 5 u_lane_cdc 2
  u_frontend 3 * 12
}

# ROUTING
# The router's result depends on its thread count, so the count is fixed for each level
set route_threads 4
