source flow/common/setup.tcl
read_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps every 2.7 um and M6 straps every 20 rows. The M6 straps are the
# block's supply pins, which the top joins from M7. With M5 at 5.4 um the rails' static drop reached
# 1.26% under a cluster of leaf clock buffers beside the elastic-buffer macros, against the
# partition's 1.2%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILE GRIDS
# The register files take their supply on M4 stripes across the macro. M5 straps at 1.5 um
# give the 6 um wide elastic-buffer macros at least three of each net.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_32x46 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 1.50 -offset 0.50
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook power
save_stage power
