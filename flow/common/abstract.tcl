source flow/common/setup.tcl
read_stage final

# The view carries the block's own timing only: ports have no driving cell, since the top's
# cells drive them. With a driver the clock port's cell delay would enter every arc. Each mode's view
# is written in a session of its own, and the shift view's scan arcs then join the functional one.
set view_mode $::env(VIEW_MODE)
set timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $view_mode
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/${design}_${corner}_$view_mode.lib

if {$corner eq "ss" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef

  # The clock pins reach 0.25 um past the north and south edges, and the blockage of each layer
  # followed them out, so that it closed the way into every pin on those edges: the top's router
  # then dropped onto each pin through the blockage (2,064 shorts at the lane pins alone). The
  # blockages are cut back to the outline.
  set die [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([[$die getDieArea] dx]) / $dbu}]
  set height [expr {double([[$die getDieArea] dy]) / $dbu}]
  set abstract [open $flow_dir/$design.lef]
  set lines [split [read $abstract] \n]
  close $abstract

  # Each signal pin on an edge gets a notch in the blockage of its layer, the pin's width and
  # 0.15 um deeper than the pin. A wire that ends on the pin then keeps its line end's keep-out
  # clear of the blockage; flush against the pin, the blockage broke the end-of-line rules of every
  # wire into it. Other nets of the partition keep a spacing away from its pins, so no metal of
  # another net lies inside a notch.
  set notches {}
  set pin_name ""
  set pin_layer ""
  set signal 1
  set depth 0.15
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
      set signal 1
    } elseif {$pin_name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set signal 0
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
    } elseif {$pin_name ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$y0 <= 0} {
        dict lappend notches $pin_layer [list $x0 $y0 $x1 [expr {$y1 + $depth}]]
      } elseif {$y1 >= $height} {
        dict lappend notches $pin_layer [list $x0 [expr {$y0 - $depth}] $x1 $y1]
      } elseif {$x0 <= 0} {
        dict lappend notches $pin_layer [list $x0 $y0 [expr {$x1 + $depth}] $y1]
      } elseif {$x1 >= $width} {
        dict lappend notches $pin_layer [list [expr {$x0 - $depth}] $y0 $x1 $y1]
      }
    } elseif {$pin_name ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin_name} {
      set pin_name ""
    }
  }

  # A blockage less its notches, as rectangles: cut into bands at the notches' edges across it, and
  # each band into the runs between the notches that cross the band
  proc cut_notches {box holes} {
    lassign $box bx0 by0 bx1 by1
    set ys [list $by0 $by1]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      foreach y [list $hy0 $hy1] {
        if {$y > $by0 && $y < $by1} {
          lappend ys $y
        }
      }
    }
    set ys [lsort -real -unique $ys]
    set pieces {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
      set y0 [lindex $ys $i]
      set y1 [lindex $ys [expr {$i + 1}]]
      set runs {}
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 < $y1 && $hy1 > $y0 && $hx1 > $bx0 && $hx0 < $bx1} {
          lappend runs [list [expr {max($hx0, $bx0)}] [expr {min($hx1, $bx1)}]]
        }
      }
      set x $bx0
      foreach run [lsort -real -index 0 $runs] {
        lassign $run hx0 hx1
        if {$hx0 > $x} {
          lappend pieces [list $x $y0 $hx0 $y1]
        }
        set x [expr {max($x, $hx1)}]
      }
      if {$x < $bx1} {
        lappend pieces [list $x $y0 $bx1 $y1]
      }
    }
    return $pieces
  }

  set obstruction 0
  set obstruction_layer ""
  set clipped {}
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set obstruction_layer $layer
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      set holes {}
      if {[dict exists $notches $obstruction_layer]} {
        set holes [dict get $notches $obstruction_layer]
      }
      set pieces [cut_notches $box $holes]
      if {[llength $pieces] > 1} {
        incr cut
      }
      foreach piece $pieces {
        lappend clipped [format "%s%.4f %.4f %.4f %.4f ;" $indent {*}$piece]
      }
      continue
    }
    lappend clipped $line
  }
  set count 0
  dict for {layer holes} $notches {
    incr count [llength $holes]
  }
  puts "abstract: $count pin notches, $cut blockages cut"
  if {$count == 0 || $cut == 0} {
    error "abstract: no edge pin notched"
  }
  set abstract [open $flow_dir/$design.lef w]
  puts -nonewline $abstract [join $clipped \n]
  close $abstract
}
