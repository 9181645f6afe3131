set level $::env(FLAT_LEVEL)
set stage $::env(FLAT_STAGE)
set flow_root $::env(FLOW_ROOT)
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir

# LIBRARIES
# The partition is a macro here, read from its own abstract and slow view
foreach lef $::env(LEF_FILES) {
  if {![string match lcf_lane* [file tail $lef]]} {
    read_lef $lef
  }
}
foreach lib $::env(SS_LIB_FILES) {
  if {![string match lcf_lane* [file tail $lib]]} {
    read_liberty $lib
  }
}
if {$level eq "fethiye_lcf"} {
  read_lef $flow_root/lcf_lane/lcf_lane.lef
  read_liberty $flow_root/lcf_lane/lcf_lane_ss.lib
}

# NETLIST
read_def $flow_root/$level/$stage.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flat_dir/${level}_$stage.v

# PARASITICS
# Before routing, the wires are estimated from the placement
source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $flat_dir/${level}_$stage.spef
