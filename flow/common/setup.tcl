set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Each step starts from the database of the one before and leaves its own, with a DEF for other tools
proc read_stage {name} {
  read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Cells without a scan twin, the kit's weakest cells, which crowd the pins, and the one-size full
# adder are left out. Scan flops stay free, so that repair can size the swapped flops.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_FILE)
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* *x1p*_ASAP7_* *xp*_ASAP7_* FAx1_* ICG*}
}

# Routing layers of the level, from its own settings
proc set_level_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hooks of the layout engine in use, by step
proc run_hook {step} {
  set hook $::env(HOOK_DIR)/$step.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

source flow/$design/setup.tcl
