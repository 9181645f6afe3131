# PORT BUFFERS
# A port that meets anything but one buffer of its own gets one again
set eco_port_buffers 1

# TEST CONTROL TREES
# Besides scan_en, 17 pins of the top's test_mode tree were at up to 407 ps. The scan inputs, held
# low in the functional mode, cross the die to the partitions' chains, and 3 pins on them were at up
# to 350 ps.
set eco_test_controls {scan_en test_mode scan_in*}

# The ECO's own extraction judged 14 pins of the scan_en tree within 320 ps, and sign-off's came out
# up to 12 ps over (run r12). Their repair keeps 8% of the limit, 26 ps, in hand.
set eco_test_slew_margin 8

# HOLD MARGIN
# With any positive margin the repair also pads every endpoint that meets hold narrowly: 8,444
# buffers at the top where no hold failed, some on the partition ports, whose reroute left 1,040
# opens. The top repairs to a margin just under zero, which leaves that padding out.
set eco_hold_margin -0.1

# SIZING ROUND
# Extracted after the router, the egress outputs came out 2 ps short of the first round (run r17)
set eco_sizing_round 1
