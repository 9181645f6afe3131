source flow/common/setup.tcl
source flow/common/corners.tcl
read_stage eco
set ::clock_tree_built 1
read_constraints
set timing_modes {func shift}
define_timing_scenes
propagate_clocks
if {$upper_layer_rc} {
  set_upper_layer_rc
}

# FINAL DATABASE AND NETLIST
# Extraction drops the router's patches, so the database and DEF are written first
save_stage final
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach {scene mode corner} $timing_scenes {
  if {$mode in $timing_modes} {
    read_spef -corner $scene $flow_dir/final.spef
  }
}
read_timing_modes

# REPORTS
set reports $flow_dir/final_reports
file mkdir $reports
report_timing_summary $reports
report_clocks $reports

# CONNECTIVITY
# Signal nets with two pins or more and no wire, and supply pins of placed cells left without a net
set unrouted 0
set unsupplied 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
set connectivity [open $reports/connectivity.txt w]
puts $connectivity "unrouted nets              $unrouted"
puts $connectivity "unconnected supply pins    $unsupplied"
close $connectivity
