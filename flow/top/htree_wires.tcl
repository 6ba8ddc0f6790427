set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYERS AND VIAS
# Horizontal runs are on Metal5 and vertical runs on TopMetal1. A cell pin is reached by a via
# stack straight down from Metal5. Single cuts with a long upright landing give Metal2 to Metal4
# their minimum area of 0.144 um2 and keep neighbouring stacks (a tap output and its diode, 0.9 um
# apart) clear of each other.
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

# CLOCK RULE
# Runs are drawn to the clock rule of the specification (Clocks, Clock wiring): Metal5 at twice its
# default width, and both layers at twice their spacing from any shape that is not supply. The
# spacing for Metal5 is the one for wide metal (0.24 um), since a 0.4 um run is wide metal. The
# rule goes into the database as a non-default rule, which the DEF, the SPEF and the GDS follow.
proc spacing_of {layer} {
  set wide [expr {10 * [$layer getWidth]}]
  $layer getSpacing $wide $wide
}

set ::htree_width [dict create Metal5 [expr {2 * [$::htree_run getWidth]}] TopMetal1 [$::htree_drop getWidth]]
set ::htree_spacing [dict create Metal5 [expr {2 * [spacing_of $::htree_run]}] \
                       TopMetal1 [expr {2 * [spacing_of $::htree_drop]}]]
set ::htree_reach [tcl::mathfunc::max {*}[dict values $::htree_spacing]]

proc run_width {layer} {
  if {[dict exists $::htree_width [$layer getName]]} {
    return [dict get $::htree_width [$layer getName]]
  }
  $layer getWidth
}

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
# (clk_tap_u_tile0 to clk_tap_u_tile3). The nets are traced from the tile clock pins: each pin's net
# is a tap net, and the tap buffer's input net is an arm.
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

# The root net runs from the clk pin to the root buffer. The trunk follows from buffer to buffer,
# through the delay cells, up to the split net (clk_split), which feeds both arm drivers and the
# spine's branch.
set root_net [[$block findBTerm clk] getNet]
set arm_drivers [lmap driver [dict values $arms] {$driver getInst}]
set trunk_nets [list $root_net]
set split_net ""
set net $root_net
while {$split_net eq ""} {
  set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
  if {[llength [lmap iterm $loads {expr {[$iterm getInst] in $arm_drivers ? 1 : [continue]}}]]} {
    set split_net $net
    break
  }
  if {[llength $loads] != 1 || [llength $trunk_nets] > 30} {
    error "htree wires: the trunk branches at [$net getName] ahead of the arm drivers"
  }
  set output [[[lindex $loads 0] getInst] findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "htree wires: the trunk stops at [[[lindex $loads 0] getInst] getName]"
  }
  set net [$output getNet]
  lappend trunk_nets $net
}
set trunk_nets [lmap net $trunk_nets {expr {$net eq $split_net ? [continue] : $net}}]
puts "htree wires: root and trunk [lmap net $trunk_nets {$net getName}], split [$split_net getName]"

foreach net [list {*}[lmap name [dict keys $tap_nets] {$block findNet $name}] \
               {*}[lmap name [dict keys $arms] {$block findNet $name}] {*}$trunk_nets $split_net] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    error "htree wires: [$net getName] already has wires"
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

# CELL ORIENTATION
# The arm drivers, and any trunk cell that htree.tcl left facing away, are turned so that the
# output faces the cell's loads. The wire to the loads then never passes over the cell's own input,
# and the two arm drivers are mirror images.
proc mean_x {points} {
  expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}
}

set flipped {R0 MY MY R0 MX R180 R180 MX}
set turned {}
foreach net [list {*}$trunk_nets $split_net] {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || $inst in $turned} continue
    if {$net eq $split_net && $inst ni $arm_drivers} continue
    set box [$inst getBBox]
    set from [expr {([$box xMin] + [$box xMax]) / 2}]
    set to [mean_x [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}}]]
    set input_x [lindex [pin_point $load] 0]
    set output_x [lindex [pin_point $output] 0]
    if {($output_x - $input_x) * ($to - $from) < 0} {
      set location [$inst getLocation]
      $inst setOrient [dict get $flipped [$inst getOrient]]
      $inst setLocation {*}$location
      lappend turned $inst
    }
  }
}
puts "htree wires: [llength $turned] cells turned, [lmap inst $turned {$inst getName}]"

# FIXED CELLS
# The wires end on these cells' pins, so from here on nothing may move or resize them.
set fixed {}
dict for {name driver} $arms {
  lappend fixed [$driver getInst] {*}[dict get $arm_taps $name]
}
foreach net [list {*}$trunk_nets $split_net] {
  foreach iterm [$net getITerms] {
    lappend fixed [$iterm getInst]
  }
}
set fixed [lsort -unique $fixed]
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
# The sites come best first, as {x y via score}.
proc via1_sites {iterm target_x target_y {exact_y ""}} {
  set sites {}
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
        lappend sites [list $x $y $name [expr {abs($x - $target_x) + abs($y - $target_y) + $off_track * 1000000}]]
      }
    }
  }
  set unique {}
  foreach site $sites {
    dict set unique [lrange $site 0 2] $site
  }
  lsort -integer -index 3 [dict values $unique]
}

proc via1_site {iterm target_x target_y {exact_y ""}} {
  set sites [via1_sites $iterm $target_x $target_y $exact_y]
  if {![llength $sites]} {
    error "htree wires: no room for a Via1 on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lrange [lindex $sites 0] 0 2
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
    set half [expr {[run_width $layer] / 2}]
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
# pins and each other. A supply shape, the tiles' TopMetal1 among them, needs the layer's spacing
# for wide metal. Any other shape needs the clock rule's spacing on Metal5 and TopMetal1, and the
# layer's spacing for wide metal below. Shapes of one net may touch, and the stub may enter its
# own tile's obstruction. Metal1 is left out, since its only shapes are the Via1 landings inside
# the cell pins. Cuts keep the cut spacing from every other cut, those of their own net included,
# since the router's checker takes two cuts that overlap, even exactly, for a short.
set ::htree_bin [expr {50 * $dbu}]
set ::htree_shapes {}

proc add_shape {owner layer x1 y1 x2 y2 kind {exempt ""}} {
  upvar #0 ::htree_shapes shapes ::htree_bin bin
  set item [list $owner $layer $x1 $y1 $x2 $y2 $kind $exempt]
  set reach $::htree_reach
  for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
      dict lappend shapes "$bx $by [$layer getName]" $item
    }
  }
}

proc held {layer} {
  expr {[$layer getType] eq "CUT" || [$layer getRoutingLevel] >= 2}
}

proc required_spacing {layer kind same_net} {
  if {$same_net || $kind eq "supply" || ![dict exists $::htree_spacing [$layer getName]]} {
    return [spacing_of $layer]
  }
  dict get $::htree_spacing [$layer getName]
}

proc conflicts_of {owner layer x1 y1 x2 y2} {
  upvar #0 ::htree_shapes shapes ::htree_bin bin
  set found {}
  set seen {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $shapes "$bx $by [$layer getName]"]} continue
      foreach item [dict get $shapes "$bx $by [$layer getName]"] {
        if {[dict exists $seen $item]} continue
        dict set seen $item 1
        lassign $item name - ix1 iy1 ix2 iy2 kind exempt
        if {$exempt eq [list $owner [$layer getName]]} continue
        set dx [expr {max(0, max($ix1, $x1) - min($ix2, $x2))}]
        set dy [expr {max(0, max($iy1, $y1) - min($iy2, $y2))}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {[$layer getType] eq "CUT"} {
          set conflict [expr {$distance < [$layer getSpacing]}]
        } else {
          set limit [required_spacing $layer $kind [expr {$name eq $owner}]]
          set conflict [expr {$distance == 0 ? $name ne $owner : $distance < $limit}]
        }
        if {$conflict} {
          lappend found [format "%s %s (%s %s %s %s) against %s (%s %s %s %s)" $name [$layer getName] \
            {*}[lmap value [list $ix1 $iy1 $ix2 $iy2] {um $value}] $owner \
            {*}[lmap value [list $x1 $y1 $x2 $y2] {um $value}]]
        }
      }
    }
  }
  return $found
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

# OBSTACLES
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getRoutingLevel] >= 2} {
          add_shape [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] supply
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
        add_shape [$net getName] $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] supply
      }
    }
  }
}

# The tiles carry only their supply grid on TopMetal1, so their obstruction there counts as supply.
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
    set kind [expr {$layer eq $::htree_drop ? "supply" : "obstruction"}]
    add_shape [$inst getName] $layer {*}[placed_box $transform [$obstruction xMin] [$obstruction yMin] \
                                         [$obstruction xMax] [$obstruction yMax]] $kind $exempt
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
    set kind [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {[$layer getRoutingLevel] < 2} continue
      add_shape $owner $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $kind
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net eq "NULL" ? [$bterm getName] : [$net getName]}]
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape $owner [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
    }
  }
}

# Each shape of a route is held against what is already drawn and then joins it.
proc draw_route {name paths {skip 0}} {
  set conflicts {}
  foreach element [lrange [route_elements $paths] $skip end] {
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      if {![held $layer]} continue
      lappend conflicts {*}[conflicts_of $name {*}$box]
      add_shape $name {*}$box drawn
    }
  }
  return $conflicts
}

set conflicts {}
dict for {name paths} $routes {
  lappend conflicts {*}[draw_route $name $paths]
}
set conflicts [lsort -unique $conflicts]
if {[llength $conflicts]} {
  foreach conflict [lrange $conflicts 0 19] {
    puts "htree wires: conflict $conflict"
  }
  error "htree wires: [llength $conflicts] drawn shapes too close to other shapes"
}

# ROOT AND TRUNK ROUTES
# The root net, the trunk and the split join cells that the flow places by delay and legalizes,
# so their routes are searched. Each connection takes the shortest candidate that clears every
# shape drawn so far: along one Metal5 track, or with one TopMetal1 drop at the load, at the
# driver or in a column up to 20 um beside them. A via pair costs as much as 1 um of wire. The
# root net drops from the middle of the root pin.
set ::htree_column_step [expr {round(1.14 * $dbu)}]
set ::htree_column_margin [expr {round(20.0 * $dbu)}]
set ::htree_via_cost [expr {round(1.0 * $dbu)}]

# Up to six sites on Metal5 tracks, and the site at a given height if the pin has room there,
# which allows a straight run between neighbouring cells off the track grid.
proc access_sites {iterm target_x target_y {level_y ""}} {
  set sites [via1_sites $iterm $target_x $target_y]
  set on_track [lmap site $sites {expr {[lindex $site 3] < 1000000 ? $site : [continue]}}]
  set sites [lrange [expr {[llength $on_track] ? $on_track : $sites}] 0 5]
  if {$level_y ne ""} {
    lappend sites {*}[lrange [via1_sites $iterm $target_x $target_y $level_y] 0 0]
  }
  return $sites
}

proc candidates {layer xs ys sites iterm} {
  set via_up [dict get $::htree_stack [$::htree_run getRoutingLevel]]
  set run_level [$::htree_run getRoutingLevel]
  set drop_level [$::htree_drop getRoutingLevel]
  set result {}
  foreach site $sites {
    lassign $site xt yt via1
    set down_run [list {*}[stack_steps $run_level 1 $via1] [pin_step $iterm]]
    set down_drop [list {*}[stack_steps $drop_level 1 $via1] [pin_step $iterm]]
    set dy [expr {abs($yt - $ys)}]
    if {$layer eq $::htree_drop} {
      if {$dy < $::htree_min_drop} continue
      if {$xt == $xs} {
        lappend result [list $dy [list [list to $xs $yt] {*}$down_drop]]
      } else {
        lappend result [list [expr {$dy + abs($xt - $xs) + $::htree_via_cost}] \
                          [list [list to $xs $yt] [list via $via_up] [list to $xt $yt] {*}$down_run]]
      }
      continue
    }
    if {$yt == $ys} {
      set steps [expr {$xt == $xs ? {} : [list [list to $xt $ys]]}]
      lappend result [list [expr {abs($xt - $xs)}] [list {*}$steps {*}$down_run]]
    }
    if {$dy < $::htree_min_drop} continue
    set columns [list $xs $xt]
    set low [expr {min($xs, $xt) - $::htree_column_margin}]
    set high [expr {max($xs, $xt) + $::htree_column_margin}]
    for {set x $low} {$x <= $high} {incr x $::htree_column_step} {
      lappend columns [snap $x 5]
    }
    foreach xm [lsort -unique -integer $columns] {
      set steps {}
      if {$xm != $xs} {
        lappend steps [list to $xm $ys]
      }
      lappend steps [list via $via_up] [list to $xm $yt]
      set cost [expr {abs($xm - $xs) + $dy + abs($xt - $xm) + $::htree_via_cost}]
      if {$xm == $xt} {
        lappend steps {*}$down_drop
      } else {
        lappend steps [list via $via_up] [list to $xt $yt] {*}$down_run
        incr cost $::htree_via_cost
      }
      lappend result [list $cost $steps]
    }
  }
  return $result
}

# Tries the candidates, cheapest first, and draws the first that is clear. Each candidate is
# {cost path}.
proc connect {name paths options} {
  set drawn [llength [route_elements $paths]]
  foreach option [lsort -integer -index 0 $options] {
    set path [lindex $option 1]
    set clear 1
    foreach element [lrange [route_elements [list {*}$paths $path]] $drawn end] {
      foreach box [element_boxes $element] {
        lassign $box layer
        if {![held $layer]} continue
        if {[llength [conflicts_of $name {*}$box]]} {
          set clear 0
          break
        }
      }
      if {!$clear} break
    }
    if {$clear} {
      draw_route $name [list {*}$paths $path] $drawn
      return $path
    }
  }
  error "htree wires: no clear route for $name among [llength $options] candidates"
}

# root net
set root_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [snap [expr {([$root_box xMin] + [$root_box xMax]) / 2}] 5]
set root_y [snap [expr {([$root_box yMin] + [$root_box yMax]) / 2}] 5]
foreach net [list {*}$trunk_nets $split_net] {
  set name [$net getName]
  set driver [$net getFirstOutput]
  set paths {}
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    lassign [pin_point $load] load_x load_y
    if {$net eq $root_net} {
      set sites [access_sites $load $root_x $root_y]
      set options [lmap option [candidates $::htree_drop $root_x $root_y $sites $load] {
        list [lindex $option 0] [list [list start [$::htree_drop getName] $root_x $root_y] {*}[lindex $option 1]]
      }]
    } elseif {![llength $paths]} {
      set options {}
      lassign [pin_point $driver] driver_x driver_y
      foreach site [access_sites $load $driver_x $driver_y] {
        foreach source [access_sites $driver $load_x $load_y [lindex $site 1]] {
          lassign $source xs ys via1
          set rise [list [list start Metal1 $xs $ys] [pin_step $driver] {*}[stack_steps 1 $run_level $via1] \
                      [list at $name.source]]
          foreach option [candidates $::htree_run $xs $ys [list $site] $load] {
            lappend options [list [lindex $option 0] [list {*}$rise {*}[lindex $option 1]]]
          }
        }
      }
    } else {
      lassign [lindex [lindex $paths 0] 0] - - xs ys
      set options [lmap option [candidates $::htree_run $xs $ys [access_sites $load $xs $ys $ys] $load] {
        list [lindex $option 0] [list [list from $name.source] {*}[lindex $option 1]]
      }]
    }
    lappend paths [connect $name $paths $options]
  }
  dict set routes $name $paths
}

# SPECIAL WIRES
# The routers leave special nets alone, so the drawn wires go in as special wires until detailed
# routing has ended. htree_release.tcl then turns them into routed wires for extraction, from the
# route kept in the net's htree_route property, with the clock rule.
# The rule names every routing layer up to TopMetal1, the stacks' layers at their defaults, since a
# DEF reader rejects a net's segment on a layer that its rule leaves out.
set rule [$block findNonDefaultRule htree_clock]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block htree_clock]
  for {set level 1} {$level <= $drop_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    if {[dict exists $::htree_width [$layer getName]]} {
      $layer_rule setWidth [dict get $::htree_width [$layer getName]]
      $layer_rule setSpacing [dict get $::htree_spacing [$layer getName]]
    } else {
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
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
  $net setNonDefaultRule $rule
  odb::dbStringProperty_create $net htree_route $paths
  puts "htree wires: $name [join [lmap {layer value} $length {format "%s %s um" $layer [um $value]}] ", "]"
}
odb::dbIntProperty_create $block htree_nets [dict size $routes]

# KEEP-OUT
# The router must stay the clock rule's spacing away from every drawn Metal5 shape: the runs and
# the Metal5 landings of the via stacks, which at the foot of a TopMetal1 drop are wider than the
# run (a routed wire came 0.430 um from one when only the runs were bordered). A routing obstruction
# borders each shape, as wide as that spacing less the layer's minimum spacing, which the router
# keeps from an obstruction in any case. TopMetal1 lies above the routing layers. The boxes are
# kept in the block's htree_keepout property, so that htree_release.tcl removes exactly these.
set band [expr {[dict get $::htree_spacing [$::htree_run getName]] - [$::htree_run getSpacing]}]
set runs 0
set landings 0
set keepout {}
dict for {name paths} $routes {
  foreach element [route_elements $paths] {
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ne $::htree_run} continue
      if {[lindex $element 0] eq "wire"} {
        incr runs
      } else {
        incr landings
      }
      foreach edge [list [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
                         [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
                         [list [expr {$x1 - $band}] $y1 $x1 $y2] \
                         [list $x2 $y1 [expr {$x2 + $band}] $y2]] {
        set box [[odb::dbObstruction_create $block $layer {*}$edge] getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
odb::dbStringProperty_create $block htree_keepout $keepout
puts "htree wires: [dict size $routes] nets drawn, $runs Metal5 runs and $landings Metal5 via landings\
      bordered by [llength $keepout] obstructions [um $band] um wide"
