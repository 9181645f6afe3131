# Synthesis of one level at the slow corner. Settings come from the environment that make passes.
set top $::env(DESIGN)
set out $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units, then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, so registers go to DFFHQN cells that scan can swap. The
# only full adder, FAx1, drove 300 ps slews into the bank pairs' counters, so adders are built of gates.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* *x1p*_ASAP7_* *xp*_ASAP7_* FAx1_* SDF* ICG*}

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
foreach box [split $::env(SYNTH_BLACKBOXES)] {
  if {$box ne ""} {
    read_rtl -blackbox $box
  }
}

# Registers keep their names and polarity for the equivalence check and scan
set_reset_inputs $::env(RESET_PORTS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SLVT counts at twice the area of its twin, so it goes only where a path needs it
set_layout_estimate -figures {leak_price 1.0}

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

# RESULTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v
