source flow/common/setup.tcl
read_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and an M5 and M6 grid where the top's own cells stand. M7 straps cross the
# whole die and join the partitions' M6 supply pins. M8 and M9 carry power only, so their straps
# stand at the layers' widest, 2 um, 1 um apart as the rule for wide wires asks: each rail covers a
# third of both layers, and a bump's 20 um pad lands on three or four M9 straps of its rail.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand too close for the deck's spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts likewise
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# The partitions' M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells lcf_lane -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# TRACE BANK GRIDS
# The banks take their supply on M4 stripes across the macro, reached by M5 straps over it
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.00
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook power
save_stage power
