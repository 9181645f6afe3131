# CHECKS
# name: original module, its sources after the packages, harness, harness defines, the mutant's
# register that lost its reset, which starts at any value, and the macros cut out at their pins. A name
# ending in _fault is a change that reaches an output, which the check must report.
set buffer {rtl/lcf_sync.sv rtl/lcf_reset_sync.sv models/fakeregfile_32x46.sv rtl/lcf_regfile_32x46.sv
            rtl/lcf_deskew.sv rtl/lcf_elastic_buffer.sv}
set forney {rtl/lcf_gf_mul.sv rtl/lcf_gf_divider.sv rtl/lcf_forney.sv}
set checks [list \
  ring_send                [list lcf_ring_node rtl/lcf_ring_node.sv single_clock {} {}] \
  ring_send_fault          [list lcf_ring_node rtl/lcf_ring_node.sv single_clock {} {}] \
  deskew_threshold         [list lcf_deskew rtl/lcf_deskew.sv single_clock {} {}] \
  deskew_threshold_fault   [list lcf_deskew rtl/lcf_deskew.sv single_clock {} {}] \
  counted_last             [list lcf_forney $forney single_clock {} counted_last] \
  counted_last_fault       [list lcf_forney $forney single_clock {} {}] \
  read_pointer_sync        [list lcf_elastic_buffer $buffer elastic_buffer {} \
                              u_read_pointer_sync.stage fakeregfile_32x46] \
  read_pointer_sync_fault  [list lcf_elastic_buffer $buffer elastic_buffer {} {} fakeregfile_32x46] \
  write_pointer_sync       [list lcf_elastic_buffer $buffer elastic_buffer -DCORE_CLOCK_FASTER \
                              u_write_pointer_sync.stage fakeregfile_32x46] \
  write_pointer_sync_fault [list lcf_elastic_buffer $buffer elastic_buffer -DCORE_CLOCK_FASTER {} \
                              fakeregfile_32x46] \
  write_pointer_sync_free_clocks_fault \
                           [list lcf_elastic_buffer $buffer elastic_buffer {} \
                              u_write_pointer_sync.stage fakeregfile_32x46] \
]

set check $::env(CHECK)
if {![dict exists $checks $check]} {
  error "miter.tcl: no check named $check"
}
lassign [dict get $checks $check] gold sources harness defines free_start cut
set mutant ${gold}_mutant
set mutant_files [lsort [glob -directory $::env(MUTANT_DIR) *_mutant.sv]]

# ORIGINAL AND MUTANT
# The RTL's own assertions are dropped so that only the comparison is proved
set blackboxes {}
foreach macro $cut {
  lappend blackboxes --blackboxed-module $macro
}
yosys read_slang {*}$blackboxes --top $gold --top $mutant rtl/lcf_pkg.sv rtl/lcf_gf_pkg.sv {*}$sources \
  {*}$mutant_files
yosys proc
yosys chformal -remove

# A macro cut out leaves its pins as ports of both sides: the miter gives both the same read data and
# compares what they send to the macro, so both macros would hold the same words.
if {$cut ne ""} {
  yosys setattr -mod -unset top
  yosys flatten $gold $mutant
  foreach macro $cut {
    yosys expose -evert $gold/t:$macro $mutant/t:$macro
  }
}
yosys miter -equiv -flatten -make_outputs $gold $mutant miter

# HARNESS
yosys read_verilog -formal -sv {*}$defines formal/$harness.sv
yosys prep -flatten -top ${harness}_check

# Every register and memory word starts at zero, the sign-off's own start for a mutant's proof
yosys memory_map
if {$free_start eq ""} {
  yosys setundef -init -zero
} else {
  yosys setundef -init -zero * w:compare.gate.$free_start %ci1 %d
}
yosys memory_nordff
if {$harness eq "single_clock"} {
  yosys async2sync
} else {
  yosys clk2fflogic
}
yosys chformal -assume -early
yosys opt_clean
yosys formalff -setundef -clk2ff -ff2anyinit
yosys setundef -undriven -anyseq
yosys opt -fast

# AIGER
yosys opt -full
yosys techmap
yosys opt -fast
yosys memory_map -formal
yosys formalff -clk2ff -ff2anyinit
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -I -B -zinit $::env(AIGER)
