# PORT BUFFERS
# A port that meets anything but one buffer of its own gets one again. The repairs before the ECO
# took out the buffers of the three lane_index ports, and sign-off's electrical check failed on them.
set eco_port_buffers 1

# TEST CONTROL TREES
# Both test controls are freed for their repair: the inverted test_mode that reaches the clock
# multiplexers and the scan output gates came out at 425 ps of slew against 320 (run r29)
set eco_test_controls {scan_en test_mode}
set eco_test_slew_margin 0

# HOLD MARGIN
# The timestamp inputs have about 15 ps between setup at the slow corner and hold at the fast corner
# in the shift mode, where the core domain's registers come 41 ps after the mean arrival of scan_clk.
# A 5 ps margin, the figure of the earlier sign-offs, took 12 ps of that and left them 0.5 ps short
# of setup, and 3 ps left sign-off 0.4 ps short at deskew_release (run r29), so the partition keeps 2 ps.
set eco_hold_margin 2

# SIZING ROUNDS
# With the spare cells and the pin keep-out around the clock pins, the reroute of the repaired nets
# left three timestamp inputs up to 0.3 ps short of setup, so a round of sizing follows it. The
# timestamp inputs' window is narrow at both ends, and a round can leave one short of setup or of
# hold in the shift mode (run r29), so up to three rounds follow. The final report read one of them
# 0.7 ps worse than the ECO's own extraction did, and sign-off 1.2 ps worse, so a round follows
# while setup has under 3 ps.
set eco_sizing_rounds 3
set eco_round_setup_margin 3
