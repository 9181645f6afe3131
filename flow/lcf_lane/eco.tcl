# PORT BUFFERS
# A port that meets anything but one buffer of its own gets one again. The repairs before the ECO
# took out the buffers of the three lane_index ports, and sign-off's electrical check failed on them.
set eco_port_buffers 1

# TEST CONTROL TREES
# The partition's test_mode tree met the slew limit, so only scan_en is freed for its repair
set eco_test_controls {scan_en}
set eco_test_slew_margin 0

# HOLD MARGIN
# The partition keeps the 5 ps with which it was signed off
set eco_hold_margin 5

# SIZING ROUNDS
# With the spare cells and the pin keep-out around the clock pins, the reroute of the repaired nets
# left three timestamp inputs up to 0.3 ps short of setup, so one round of sizing follows it
set eco_sizing_rounds 1
