set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYERS AND VIAS
# Horizontal runs are on Metal5 and vertical runs on TopMetal1, at the layers' default widths
# (0.2 um and 1.64 um). A cell pin is reached by a via stack straight down from Metal5. Single
# cuts with a long upright landing give Metal2 to Metal4 their minimum area of 0.144 um2 and keep
# neighbouring stacks (a tap output and its diode, 0.9 um apart) clear of each other.
set ::htree_run [$tech findLayer Metal5]
set ::htree_drop [$tech findLayer TopMetal1]
set ::htree_stack {
  1 {Via1_XY_s Via1_YY_s}
  2 Via2_YY_s
  3 Via3_XY_s
  4 Via4_YX
  5 TopVia1EWNS
}
set run_level [$::htree_run getRoutingLevel]
set drop_level [$::htree_drop getRoutingLevel]
set run_grid [$block findTrackGrid $::htree_run]
set ::htree_run_origin [lindex [$run_grid getGridY] 0]
set ::htree_run_pitch [expr {[lindex [$run_grid getGridY] 1] - $::htree_run_origin}]

# A tile clock pin lies on Metal4 under the tile's obstruction, so it can only be entered from the
# channel. The TopMetal1 drop ends beside the tile edge, as close as TopMetal1 spacing to the
# tile's own TopMetal1 allows, and a stub on the pin's layer, in line with the pin, joins it. The
# stub is the only wire below Metal5 that is not a via stack, and it reaches at most this far
# outside the tile.
set ::htree_edge_clearance [expr {[$::htree_drop getSpacing] + [$::htree_drop getWidth] / 2}]

# The shortest drop that keeps its two TopVia1 cuts and their Metal5 landings apart.
set ::htree_min_drop [expr {round(1.0 * $dbu)}]

proc um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  expr {int(round(double($value) / $step)) * $step}
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_step {iterm} {
  list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

# NETS
# The H-tree nets are the two arms, from an arm driver to its two tap buffers (clk_arm_west,
# clk_arm_east), and the four tap nets, from a tap buffer to its tile clock pin and the diode there
# (clk_tap_u_tile0 to clk_tap_u_tile3). The trunk and the split net (clk_split), which also feeds
# the spine's branch that post_cts.tcl retunes, stay with the router. The nets are traced from the
# tile clock pins: each pin's net is a tap net, and the tap buffer's input net is an arm.
set tap_nets {}
set arms {}
set arm_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbr_tile"} continue
  set pin [$inst findITerm clk]
  set tap_net [$pin getNet]
  set source [$tap_net getFirstOutput]
  if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} {
    error "htree wires: [$inst getName]/clk is not driven by a tap buffer"
  }
  set tap [$source getInst]
  set arm [[$tap findITerm A] getNet]
  set driver [$arm getFirstOutput]
  if {$driver eq "NULL"} {
    error "htree wires: [$arm getName] has no driver"
  }
  dict set tap_nets [$tap_net getName] [list $tap_net $source $pin]
  dict set arms [$arm getName] $driver
  dict lappend arm_taps [$arm getName] $tap
}
if {[dict size $tap_nets] != 4 || [dict size $arms] != 2} {
  error "htree wires: found [dict size $tap_nets] tap nets and [dict size $arms] arms, expected 4 and 2"
}
foreach name [list {*}[dict keys $tap_nets] {*}[dict keys $arms]] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    error "htree wires: $name already has wires"
  }
}

# DIODES ON TAP NETS
# The antenna diode beside a tile clock pin joins the tap net on Metal5 at the height of the tap
# buffer's output stack, so it must abut the tap buffer on its output side, in the same row. Any
# other extra load on a tap net stops the script.
set moved 0
dict for {name entry} $tap_nets {
  lassign $entry net source pin
  set tap [$source getInst]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $source || $iterm eq $pin} continue
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      error "htree wires: $name also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend diodes $iterm
  }
  dict set tap_nets $name [list $net $source $pin $diodes]

  set tap_box [$tap getBBox]
  set output_east [expr {[lindex [pin_point $source] 0] > ([$tap_box xMin] + [$tap_box xMax]) / 2}]
  set x [expr {$output_east ? [$tap_box xMax] : [$tap_box xMin]}]
  set y [lindex [$tap getLocation] 1]
  foreach iterm $diodes {
    set diode [$iterm getInst]
    set width [[$diode getMaster] getWidth]
    set wanted [expr {$output_east ? $x : $x - $width}]
    if {[$diode getLocation] ne [list $wanted $y] || [$diode getOrient] ne [$tap getOrient]} {
      $diode setOrient [$tap getOrient]
      $diode setLocation $wanted $y
      incr moved
    }
    set x [expr {$output_east ? $x + $width : $x - $width}]
  }
}

# FIXED CELLS
# The wires end on these cells' pins, so from here on nothing may move or resize them.
set fixed {}
dict for {name driver} $arms {
  lappend fixed [$driver getInst] {*}[dict get $arm_taps $name]
}
dict for {name entry} $tap_nets {
  foreach iterm [lindex $entry 3] {
    lappend fixed [$iterm getInst]
  }
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
if {$moved} {
  puts "htree wires: $moved diodes moved beside their tap buffers"
  detailed_placement
}

# PIN ACCESS
proc via_half {name layer_name} {
  set via [[ord::get_db_tech] findVia $name]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
    }
  }
  error "htree wires: via $name has no $layer_name shape"
}

# The nearest point of the 5 nm grid within a range, or nothing.
proc on_grid {value low high} {
  set value [snap $value 5]
  if {$value < $low} {
    set value [expr {int(ceil($low / 5.0)) * 5}]
  }
  if {$value > $high} {
    set value [expr {int(floor($high / 5.0)) * 5}]
  }
  expr {$value < $low ? "" : $value}
}

# The Via1 cut goes where its Metal1 landing fits inside one rectangle of the pin, as near the
# target as it can, on a Metal5 track where one is in reach. With exact_y the height is given.
proc via1_site {iterm target_x target_y {exact_y ""}} {
  set best {}
  foreach {layer rect} [join [$iterm getGeometries]] {
    if {[$layer getRoutingLevel] != 1} continue
    foreach name [dict get $::htree_stack 1] {
      lassign [via_half $name [$layer getName]] half_x half_y
      set x1 [expr {[$rect xMin] + $half_x}]
      set x2 [expr {[$rect xMax] - $half_x}]
      set y1 [expr {[$rect yMin] + $half_y}]
      set y2 [expr {[$rect yMax] - $half_y}]
      if {$x1 > $x2 || $y1 > $y2} continue
      set x [expr {min(max($target_x, $x1), $x2)}]
      set candidates {}
      if {$exact_y ne ""} {
        lappend candidates $exact_y 0
      } else {
        set first [expr {int(ceil(double($y1 - $::htree_run_origin) / $::htree_run_pitch))}]
        set last [expr {int(floor(double($y2 - $::htree_run_origin) / $::htree_run_pitch))}]
        for {set track $first} {$track <= $last} {incr track} {
          lappend candidates [expr {$::htree_run_origin + $track * $::htree_run_pitch}] 0
        }
        lappend candidates [expr {min(max($target_y, $y1), $y2)}] 1
      }
      set x [on_grid $x $x1 $x2]
      foreach {y off_track} $candidates {
        set y [expr {$off_track ? [on_grid $y $y1 $y2] : ($y >= $y1 && $y <= $y2 ? $y : "")}]
        if {$x eq "" || $y eq ""} continue
        set score [expr {abs($x - $target_x) + abs($y - $target_y) + $off_track * 1000000}]
        if {![llength $best] || $score < [lindex $best 3]} {
          set best [list $x $y $name $score]
        }
      }
    }
  }
  if {![llength $best]} {
    error "htree wires: no room for a Via1 on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lrange $best 0 2
}

# Vias from one routing level to another, up or down, with the given Via1.
proc stack_steps {from to via1} {
  set steps {}
  set levels {}
  if {$from < $to} {
    for {set level $from} {$level < $to} {incr level} {
      lappend levels $level
    }
  } else {
    for {set level [expr {$from - 1}]} {$level >= $to} {incr level -1} {
      lappend levels $level
    }
  }
  foreach level $levels {
    lappend steps [list via [expr {$level == 1 ? $via1 : [dict get $::htree_stack $level]}]]
  }
  return $steps
}

proc check_drop {length what} {
  if {$length != 0 && abs($length) < $::htree_min_drop} {
    error "htree wires: $what drops only [um [expr {abs($length)}]] um"
  }
}

# ROUTES
# A route is a list of paths. A path starts on a layer at a point or from a named point of an
# earlier path, and goes on by straight steps and vias to cell pins.
set routes {}

# The arm leaves its driver on Metal5 at the height of the driver's output stack and runs to the
# column of the tap inputs, where one TopMetal1 drop reaches both tap buffers. Each tap input is
# taken on its far side from the tap output, which keeps the two TopMetal1 drops at a tap apart.
dict for {name driver} $arms {
  set taps [dict get $arm_taps $name]
  set target [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex [pin_point [$tap findITerm A]] 0}]] / [llength $taps]}]
  lassign [via1_site $driver $target [lindex [pin_point $driver] 1]] x y via1
  set columns {}
  foreach tap $taps {
    lassign [pin_point [$tap findITerm A]] input_x input_y
    lassign [pin_point [$tap findITerm X]] output_x output_y
    lassign [via1_site [$tap findITerm A] [expr {2 * $input_x - $output_x}] $input_y] tap_x tap_y tap_via1
    check_drop [expr {$tap_y - $y}] "$name to [$tap getName]"
    dict lappend columns $tap_x [list $tap $tap_y $tap_via1]
  }

  set trunk [list [list start Metal1 $x $y] [pin_step $driver] {*}[stack_steps 1 $run_level $via1]]
  set branches {}
  foreach column [lsort -integer -index 0 [lmap column [dict keys $columns] {list [expr {abs($column - $x)}] $column}]] {
    set column [lindex $column 1]
    lappend trunk [list to $column $y] [list at $name.$column]
    lappend branches [list [list from $name.$column] [list via [dict get $::htree_stack $run_level]] \
                        [list at $name.$column.drop]]
    foreach entry [dict get $columns $column] {
      lassign $entry tap tap_y tap_via1
      lappend branches [list [list from $name.$column.drop] [list to $column $tap_y] \
                          {*}[stack_steps $drop_level 1 $tap_via1] [pin_step [$tap findITerm A]]]
    }
  }
  dict set routes $name [list $trunk {*}$branches]
}

# The tap output stack rises to TopMetal1, which drops to the tile edge, and Metal5 runs from there
# to the column of the tile pin. The diodes hang on Metal5 at the output stack.
dict for {name entry} $tap_nets {
  lassign $entry net source pin diodes
  set tap [$source getInst]
  lassign [pin_point [$tap findITerm A]] input_x input_y
  lassign [pin_point $source] output_x output_y
  lassign [via1_site $source [expr {2 * $output_x - $input_x}] $output_y] x y via1

  set tile [$pin getInst]
  set tile_box [$tile getBBox]
  set pin_box [$pin getBBox]
  set pin_layer [lindex [join [$pin getGeometries]] 0]
  set pin_x [snap [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] 5]
  set pin_y [snap [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] 5]
  if {[$pin_box yMax] == [$tile_box yMax]} {
    set edge [expr {[$tile_box yMax] + $::htree_edge_clearance - $::htree_run_origin}]
    set access_y [expr {$::htree_run_origin + int(ceil(double($edge) / $::htree_run_pitch)) * $::htree_run_pitch}]
  } elseif {[$pin_box yMin] == [$tile_box yMin]} {
    set edge [expr {[$tile_box yMin] - $::htree_edge_clearance - $::htree_run_origin}]
    set access_y [expr {$::htree_run_origin + int(floor(double($edge) / $::htree_run_pitch)) * $::htree_run_pitch}]
  } else {
    error "htree wires: [$tile getName]/clk is not on the tile's north or south edge"
  }
  check_drop [expr {$access_y - $y}] "$name to the edge of [$tile getName]"

  set main [list [list start Metal1 $x $y] [pin_step $source] {*}[stack_steps 1 $run_level $via1] \
              [list at $name.output] {*}[stack_steps $run_level $drop_level $via1] \
              [list to $x $access_y] {*}[stack_steps $drop_level $run_level $via1]]
  if {$pin_x != $x} {
    lappend main [list to $pin_x $access_y]
  }
  lappend main {*}[stack_steps $run_level [$pin_layer getRoutingLevel] $via1] [list to $pin_x $pin_y] \
    [pin_step $pin]
  set paths [list $main]
  foreach iterm $diodes {
    lassign [via1_site $iterm $x $y $y] diode_x diode_y diode_via1
    lappend paths [list [list from $name.output] [list to $diode_x $y] \
                     {*}[stack_steps $run_level 1 $diode_via1] [pin_step $iterm]]
  }
  dict set routes $name $paths
}

# SHAPES
# Wires and vias of a route, in the order drawn: {wire LAYER X1 Y1 X2 Y2} along the center line,
# {via NAME X Y}.
proc route_elements {paths} {
  set tech [ord::get_db_tech]
  set elements {}
  set points {}
  foreach path $paths {
    foreach step $path {
      switch [lindex $step 0] {
        start {
          lassign $step - layer_name x y
          set layer [$tech findLayer $layer_name]
        }
        from {
          lassign [dict get $points [lindex $step 1]] layer x y
        }
        at {
          dict set points [lindex $step 1] [list $layer $x $y]
        }
        to {
          lassign $step - next_x next_y
          if {$next_x != $x && $next_y != $y} {
            error "htree wires: diagonal step to ($next_x $next_y)"
          }
          lappend elements [list wire $layer $x $y $next_x $next_y]
          set x $next_x
          set y $next_y
        }
        via {
          set via [$tech findVia [lindex $step 1]]
          lappend elements [list via $via $x $y]
          if {[$via getBottomLayer] eq $layer} {
            set layer [$via getTopLayer]
          } elseif {[$via getTopLayer] eq $layer} {
            set layer [$via getBottomLayer]
          } else {
            error "htree wires: via [lindex $step 1] does not touch [$layer getName]"
          }
        }
      }
    }
  }
  return $elements
}

# Rectangles per layer: a wire with half its width beyond each end, as the routed wire will have,
# and the boxes of each via.
proc element_boxes {element} {
  if {[lindex $element 0] eq "wire"} {
    lassign $element - layer x1 y1 x2 y2
    set half [expr {[$layer getWidth] / 2}]
    return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
  }
  lassign $element - via x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# CLEARANCE
# The drawn shapes are held against the power grid, the tiles' obstructions and pins, the block
# pins and each other, at each layer's spacing for wide metal. Shapes of one net may touch, and
# the stub may enter its own tile's obstruction. Metal1 is left out, since its only shapes are
# the Via1 landings inside the cell pins.
proc spacing_of {layer} {
  set wide [expr {10 * [$layer getWidth]}]
  $layer getSpacing $wide $wide
}

set bin [expr {50 * $dbu}]
set drawn {}
set bins {}
dict for {name paths} $routes {
  foreach element [route_elements $paths] {
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] < 2} continue
      set item [list $name {*}$box]
      lappend drawn $item
      set reach [spacing_of $layer]
      for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
          dict lappend bins "$bx $by [$layer getName]" $item
        }
      }
    }
  }
}

proc hold_against {owner layer x1 y1 x2 y2 {exempt ""}} {
  upvar bins bins conflicts conflicts bin bin
  set seen {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by [$layer getName]"]} continue
      foreach item [dict get $bins "$bx $by [$layer getName]"] {
        if {[dict exists $seen $item]} continue
        dict set seen $item 1
        lassign $item name - ix1 iy1 ix2 iy2
        if {$item eq [list $owner $layer $x1 $y1 $x2 $y2] || [list $name [$layer getName]] eq $exempt} continue
        set dx [expr {max(0, max($ix1, $x1) - min($ix2, $x2))}]
        set dy [expr {max(0, max($iy1, $y1) - min($iy2, $y2))}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$distance == 0 ? $name ne $owner : $distance < [spacing_of $layer]} {
          lappend conflicts [format "%s %s (%s %s %s %s) against %s (%s %s %s %s)" $name \
            [$layer getName] {*}[lmap value [list $ix1 $iy1 $ix2 $iy2] {um $value}] $owner \
            {*}[lmap value [list $x1 $y1 $x2 $y2] {um $value}]]
        }
      }
    }
  }
}

# A box of a master in design coordinates.
proc placed_box {transform x1 y1 x2 y2} {
  lassign [$transform getOffset] offset_x offset_y
  set xs {}
  set ys {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$transform getOrient] {
      R0 {lassign [list $x $y] x y}
      R90 {lassign [list [expr {-$y}] $x] x y}
      R180 {lassign [list [expr {-$x}] [expr {-$y}]] x y}
      R270 {lassign [list $y [expr {-$x}]] x y}
      MY {lassign [list [expr {-$x}] $y] x y}
      MYR90 {lassign [list [expr {-$y}] [expr {-$x}]] x y}
      MX {lassign [list $x [expr {-$y}]] x y}
      MXR90 {lassign [list $y $x] x y}
    }
    lappend xs [expr {$x + $offset_x}]
    lappend ys [expr {$y + $offset_y}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set conflicts {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getRoutingLevel] >= 2} {
          hold_against [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
        hold_against [$net getName] $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  set exempt {}
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set exempt [list [[$clock getNet] getName] [[lindex [join [$clock getGeometries]] 0] getName]]
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    hold_against [$inst getName] $layer {*}[placed_box $transform [$obstruction xMin] [$obstruction yMin] \
                                                [$obstruction xMax] [$obstruction yMax]] $exempt
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {[$layer getRoutingLevel] < 2} continue
      hold_against $owner $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      hold_against [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach item $drawn {
  hold_against {*}$item
}
set conflicts [lsort -unique $conflicts]
if {[llength $conflicts]} {
  foreach conflict [lrange $conflicts 0 19] {
    puts "htree wires: conflict $conflict"
  }
  error "htree wires: [llength $conflicts] drawn shapes too close to other shapes"
}

# SPECIAL WIRES
# The routers leave special nets alone, so the drawn wires go in as special wires until detailed
# routing has ended. htree_release.tcl then turns them into routed wires for extraction, from the
# route kept in the net's htree_route property.
dict for {name paths} $routes {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set length {}
  foreach element [route_elements $paths] {
    if {[lindex $element 0] eq "via"} {
      lassign $element - via x y
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    lassign [lindex [element_boxes $element] 0] layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    lassign $element - - wx1 wy1 wx2 wy2
    dict incr length [$layer getName] [expr {abs($wx2 - $wx1) + abs($wy2 - $wy1)}]
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  $net setDoNotTouch 1
  odb::dbStringProperty_create $net htree_route $paths
  puts "htree wires: $name [join [lmap {layer value} $length {format "%s %s um" $layer [um $value]}] ", "]"
}
