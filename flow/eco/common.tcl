# Procedures shared by the ECO stages. Each stage sets ::eco_name for its messages before sourcing.

proc eco_error {message} {
  error "$::eco_name: $message"
}

proc um {value} {
  format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# DRAWN CLOCK NETS HELD AGAIN
# The release step turned the drawn clock nets into routed wires and removed their keep-out. For
# the detailed router each becomes a special net again, with its routed shapes as special wires, so
# that the router leaves it alone, and every Metal5 shape gets its border of routing obstructions
# back. htree_release.tcl undoes both after detailed routing, from the htree_route property and
# the block's htree_keepout list. The root net's pin lies on TopMetal1, above the routing layers,
# and the router stops on it (DRT-0415) unless the net is held.
proc border {block layer x1 y1 x2 y2 band} {
  set boxes {}
  foreach edge [list [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
                     [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
                     [list [expr {$x1 - $band}] $y1 $x1 $y2] \
                     [list $x2 $y1 [expr {$x2 + $band}] $y2]] {
    set box [[odb::dbObstruction_create $block $layer {*}$edge] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc hold_drawn_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set run_layer [$tech findLayer Metal5]
  set wide [expr {10 * [$run_layer getWidth]}]
  set band [expr {2 * [$run_layer getSpacing $wide $wide] - [$run_layer getSpacing]}]

  set held 0
  set keepout {}
  foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net htree_route] eq "NULL"} continue
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      eco_error "[$net getName] is not a routed net with a drawn route"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            eco_error "[$net getName] has a via that is not a technology via"
          }
          set point [$path_shape cget -point]
          set x [$point getX]
          set y [$point getY]
          odb::dbSBox_create $swire $via $x $y NONE
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $run_layer} continue
            lappend keepout {*}[border $block $run_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $band]
          }
          continue
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {$layer eq $run_layer} {
          lappend keepout {*}[border $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $band]
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr held
  }
  set drawn [odb::dbIntProperty_find $block htree_nets]
  if {$drawn eq "NULL" || $held != [$drawn getValue]} {
    eco_error "held $held drawn clock nets, the layout has [expr {$drawn eq "NULL" ? 0 : [$drawn getValue]}]"
  }
  set listed [odb::dbStringProperty_find $block htree_keepout]
  if {$listed eq "NULL"} {
    odb::dbStringProperty_create $block htree_keepout $keepout
  } else {
    $listed setValue $keepout
  }
  puts "$::eco_name: $held drawn clock nets held as special wires, [llength $keepout] keep-out obstructions\
        [format %.3f [expr {$band / double($dbu)}]] um wide"
}

# FINDING OBJECTS
# Registers keep their RTL names in the netlist, with the flop type after a dollar sign.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# NEW CELLS AND NETS
set ::added {}
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    eco_error "cannot create $name ($master)"
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

set ::created 0
proc add_net {name} {
  incr ::created
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    eco_error "cannot create net $name"
  }
  return $net
}

# Every net that gains or loses a pin is routed again.
set ::touched {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc driven_by {inst pin name} {
  set net [add_net $name]
  connect $inst $pin $net
  return $net
}

# Repeaters at most 600 um apart on a straight line between two points, the first beside the
# source, so that the source's own net stays short. Returns the net that reaches the far end.
proc repeat {net from to name} {
  set step [expr {round(600.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set count [expr {max(1, int(ceil(double([distance $from $to]) / $step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $i / $count}]
    set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $i / $count}]
    set buffer [add_cell sg13g2_buf_2 ${name}_repeater_$i $x $y]
    connect $buffer A $net
    set net [driven_by $buffer X ${name}_$i]
  }
  return $net
}

# PLACEMENT
# Fill comes out first and goes back after routing. Every cell of the release stays where it is:
# the old cells are locked while the new ones are legalized, and their status is set back after.
proc legalize_added {} {
  set block [ord::get_db_block]
  remove_fillers
  set status {}
  foreach inst [$block getInsts] {
    if {$inst in $::added} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set wanted {}
  foreach inst $::added {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set worst 0
  foreach inst $::added {
    set worst [expr {max($worst, [distance [$inst getLocation] [dict get $wanted [$inst getName]]])}]
  }
  puts "$::eco_name: new cells legalized, at most [um $worst] um from their targets"
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement -verbose
  puts "$::eco_name: [llength $::added] cells added"
  foreach inst $::added {
    lassign [$inst getLocation] x y
    puts [format "%s: added %s %s at (%s %s) um" $::eco_name [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}

# ROUTES OF THE TOUCHED NETS
# Their wires go, and the incremental global route started before the change gives them guides.
proc route_touched {congestion_report touched_list} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name -} $::touched {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
      eco_error "the change touches the held net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  set unguided {}
  dict for {name -} $::touched {
    if {![llength [[$block findNet $name] getGuides]]} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    eco_error "[llength $unguided] touched nets without a global route: [lrange $unguided 0 9]"
  }
  puts "$::eco_name: $rerouted nets to be routed, $::created of them new and [expr {$rerouted - $::created}] of the release"
  set out [open $touched_list w]
  puts $out [join [lsort [dict keys $::touched]] \n]
  close $out
}
