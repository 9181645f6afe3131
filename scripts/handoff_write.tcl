source flow/common/setup.tcl
source flow/common/corners.tcl
read_stage final
set out $::env(HANDOFF_DIR)/$design

# NETLISTS
# One with every instance of the layout, and one without fill, tap and end cells, which have no
# function and no timing
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/$design.v
write_verilog $out/${design}_physical.v

# ABSTRACT
# The partition's abstract is the one that the top was routed against, copied by make
if {$design ne "lcf_lane"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# CONSTRAINTS
# Each mode with a slow and a fast scene on the extracted wires, then its constraints read after the
# tree as the flow reads them, so that the port budgets name their reference registers. Written out,
# they need none of the helpers that the committed constraints source.
set ::clock_tree_built 1
set timing_modes {func shift}
foreach mode $timing_modes {
  set_mode $mode
  foreach {scene scene_mode corner} $timing_scenes {
    if {$scene_mode eq $mode} {
      define_scene $scene -mode $mode -liberty $::env(${corner}_LIB_FILES)
    }
  }
}
foreach {scene mode corner} $timing_scenes {
  read_spef -corner $scene $flow_dir/final.spef
}
read_timing_modes
propagate_clocks

# The writer names the slow library of each driving cell, which no other corner has loaded, so the
# library is left to the reader
foreach mode $timing_modes {
  set file $out/${design}_$mode.sdc
  write_sdc -mode $mode $file
  set sdc [open $file]
  set text [read $sdc]
  close $sdc
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  if {[regexp -line {^set_driving_cell .*-library} $text]} {
    error "handoff: a driving cell in $file still names its library"
  }
  set sdc [open $file w]
  puts -nonewline $sdc $text
  close $sdc
  puts "handoff: $drivers driving cells in $file"
}
puts "handoff: wrote the netlists and constraints of $design"
