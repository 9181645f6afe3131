set block [ord::get_db_block]
set db [ord::get_db]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A flop with an unused output still gets a net, because the chain leaves from it
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
connect_pin $enable_inverter A $scan_enable
connect_pin $enable_inverter Y $scan_enable_n

# FLOP SWAP
# DFFHQN becomes SDFH of the same drive and Vt. Both store the complement of their input and have
# only QN, so the function keeps its polarity and every chain stage inverts. Each scan input is tied
# to the flop's own output until the chains are stitched after global placement, which keeps a
# shared tie net from pulling the flops together.
set plain 0
set with_reset 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [output_net $inst]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    connect_pin $scan_flop CLK $clock
    connect_pin $scan_flop D $data
    connect_pin $scan_flop QN $output
    connect_pin $scan_flop SE $scan_enable
    connect_pin $scan_flop SI $output
    $scan_flop setDoNotTouch $dont_touch
    incr plain
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    # No scan flop has an asynchronous set or reset, so these keep their cell and get an AO22 in
    # front of D: scan_en and the scan input on one side, scan_en_n and the function on the other.
    # The mux is numbered, not named after its flop, so that no constraint on the flop's name
    # matches it too.
    set data_pin [$inst findITerm D]
    set data [$data_pin getNet]
    set output [output_net $inst]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] scan_mux_$with_reset]
    set mux_out [odb::dbNet_create $block scan_mux_${with_reset}_y]
    connect_pin $mux B2 $data
    connect_pin $mux B1 $scan_enable_n
    connect_pin $mux A1 $scan_enable
    connect_pin $mux A2 $output
    connect_pin $mux Y $mux_out
    connect_pin $inst D $mux_out
    incr with_reset
  }
}

# Flops that are neither kind would stay out of every chain, so they stop the flow here
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  error "scan: [llength $left] registers without a scan twin: [lrange $left 0 9]"
}
puts "scan: $plain flops swapped to scan flops, $with_reset reset flops given a scan mux"
