proc fail {message} {
  puts stderr "equivalence: $message"
  exit 1
}

array set option {-fault 0}
array set option $argv
foreach key {-top -netlist -work -clocks -libraries -remove -threads -wall} {
  if {![info exists option($key)]} {
    fail "$key is missing"
  }
}

# The checker refuses a path through a symbolic link, so every path it reads is resolved first
proc real_path {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  set path [file normalize $path]
  while {[file type $path] eq "link"} {
    set path [file normalize [file join [file dirname $path] [file readlink $path]]]
  }
  return $path
}

set top $option(-top)
set work [real_path $option(-work)]
set inputs $work/inputs

# NETLIST COPY
set channel [open [real_path $option(-netlist)]]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text header list]} {
  fail "no module $top in $option(-netlist)"
}
set ports {}
foreach port [split [string range $text {*}$list] ","] {
  lappend ports [string trim $port]
}

# Scan outputs stay as wires, since the reference has no such ports
foreach port $option(-remove) {
  set index [lsearch -exact $ports $port]
  if {$index < 0} {
    fail "$top has no port $port"
  }
  set ports [lreplace $ports $index $index]
}
set text [string replace $text {*}$list [join $ports ",\n    "]]
foreach port $option(-remove) {
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    fail "$count declarations of output $port"
  }
}

# The planted fault turns the first XOR2 into an XNOR2, which inverts its output, and the check must fail
if {$option(-fault)} {
  if {![regexp -indices -line {^\s*(XOR2)x\d+_ASAP7_75t_[A-Z]+\s+(\S+)\s*\(} $text match cell name]} {
    fail "no XOR2 cell for the planted fault"
  }
  puts "planted fault: [string range $text {*}$name] changed from XOR2 to XNOR2"
  set text [string replace $text {*}$cell XNOR2]
}

set channel [open $inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

# JOB FILE
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

set libraries {}
foreach library $option(-libraries) {
  lappend libraries [real_path $library]
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/reference.v inputs/reference.v.boxes}]"
puts $job "  - [quoted {inputs/netlist.v inputs/reference.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "coarse_cells: true"
puts $job "hints: [quoted inputs/stages]"

# Registers are free, because the reference names them otherwise than the netlist. An x of the
# reference, from a read past the end of an array, may be any value.
puts $job "mode: replace"
puts $job "golden_x: dont_care"

# Functional use only. With several clocks the pulse rule can't hold, so glitches and crossings go
# unchecked here.
puts $job "clock: [quoted $option(-clocks)]"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "control_rule: off"

puts $job "report_json: 'report.json'"
puts $job "log_file: 'check.log'"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-wall)"
close $job
