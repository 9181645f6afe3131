# SPARE CELLS
# Groups of gates and flops for metal-only changes, placed after global placement so that they take
# part in legalization, the power grid and fill. Each group sits where a late change is likeliest:
# its anchor is a register of the logic that spare_groups names, or any cell for the groups spread
# over the whole standard-cell area. Inputs are tied and outputs left open. The gates are kept from
# the optimizer with dont_touch. The flops stay free, because a dont_touch flop stops the tree
# builder, and their clock pins are tied low, so they join no chain and no clock net.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AO22x1 AO22x1 AOI22x1
  OAI21x1 XOR2x1 XNOR2x1 SDFHx1 DFFASRHQNx1}
set tie_high_pins {RESETN SETN}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

# Anchors for COUNT groups among INSTS, in rows of cells walked as a serpentine, so that each group
# serves a compact patch of the cells
proc spare_anchors {insts count} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set bands [expr {max(1, int(ceil(sqrt($count))))}]
  set band_height [expr {max(1, ([lindex $ys end] - [lindex $ys 0] + 1) / double($bands))}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set band [expr {int(($y - [lindex $ys 0]) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
  set anchors {}
  for {set group 0} {$group < $count} {incr group} {
    set middle [expr {int(([llength $ordered] * (2 * $group + 1)) / (2 * $count))}]
    lappend anchors [lindex $ordered $middle 2]
  }
  return $anchors
}

# GROUP ANCHORS
set registers {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend cells $inst
  if {[is_register $inst]} {
    lappend registers [list [$inst getName] $inst]
  }
}

set anchors {}
foreach {logic count} $spare_groups {
  if {$logic eq "*"} {
    set members $cells
  } else {
    set members {}
    foreach entry $registers {
      if {[string match "$logic*" [lindex $entry 0]]} {
        lappend members [lindex $entry 1]
      }
    }
  }
  if {[llength $members] < $count} {
    error "spares: $logic has [llength $members] registers for $count groups"
  }
  foreach anchor [spare_anchors $members $count] {
    lappend anchors $logic $anchor
  }
}

# GROUPS
# The cells of a group start in a block of four columns on the anchor's row and the rows above it.
# They join no region: a fenced anchor's spares are legalized just outside its fence, which keeps
# the fences' own fill.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set column_width [expr {round(1.0 * $dbu)}]
set group 0
foreach {logic anchor} $anchors {
  set prefix [format "spare_%02d" $group]
  lassign [$anchor getLocation] anchor_x anchor_y

  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie_low]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tie_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high
  set members [list $tie_low $tie_high]

  set index 0
  foreach name $spare_masters {
    set master [$db findMaster ${name}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getName] in $tie_high_pins ? $high : $low}]
      }
    }
    lappend members $inst
    incr index
  }

  set slot 0
  foreach inst $members {
    $inst setLocation [expr {$anchor_x + ($slot % 4) * $column_width}] \
      [expr {$anchor_y + ($slot / 4) * $row_height}]
    $inst setPlacementStatus PLACED
    if {![is_register $inst]} {
      $inst setDoNotTouch 1
    }
    incr slot
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spares: %s, %d cells near %s (%s) at %.1f %.1f um" $prefix [llength $members] \
    [$anchor getName] $logic [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
  incr group
}
global_connect
