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

# Buffers that the tree builder and the repairs add join no region, so legalization moved them out of
# the fences: the leaf buffers of the trace banks' read registers stood up to 40 um away at the
# channel's ends, and their nets missed the clock slew limit. A buffer that drives only registers of
# one region joins it. Repeaters that drive other cells stay free: pulled in one call after another,
# the crossbar's repeater chains collapsed into their fences and left 53 fF on a BUFx2 (-163 ps).
proc keep_in_regions {} {
  set joins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set region ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set region NULL
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        if {![regexp {^(DFF|ASYNC|SDF|DHL|DLL|ICG)} [[[$load getInst] getMaster] getName]]} {
          set region NULL
          break
        }
        set load_region [[$load getInst] getRegion]
        if {$region eq ""} {
          set region $load_region
        } elseif {$load_region ne $region} {
          set region NULL
        }
      }
    }
    if {$region ne "" && $region ne "NULL"} {
      lappend joins $region $inst
    }
  }
  foreach {region inst} $joins {
    $region addInst $inst
  }
  puts "regions: [expr {[llength $joins] / 2}] buffers joined the region of their loads"
}

# Hooks of the layout engine in use, by step
proc run_hook {step} {
  set hook $::env(HOOK_DIR)/$step.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

source flow/$design/setup.tcl
