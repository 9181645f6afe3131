# LAYERS
# Signals stay below the partition's M6 supply pins
set signal_layers M2-M6
set clock_layers M4-M6
set upper_layer_rc 0

# PLACEMENT
set place_density 0.70
set place_path_reports {}

# ROUTING
# The router's result depends on its thread count, so the count is fixed for each level
set route_threads 4
