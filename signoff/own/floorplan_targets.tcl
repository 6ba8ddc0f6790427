set channel_max 40.0                       ;# um between vertically adjacent tiles
set arm_min 500.0                          ;# um, the width that the center line's track count assumes
set root_tolerance 2.0                     ;# um from the crossing of the two arms
set in_line_tolerance 0.5                  ;# um between a link pin and its tile pin
set pin_access_max 3.0                     ;# um outside the tile, stub at a tile clock pin
set htree_run_layer Metal5                 ;# horizontal H-tree runs
set htree_drop_layer TopMetal1             ;# vertical H-tree runs, no other signal
set htree_run_spacing 0.48                 ;# um, H-tree clock rule on Metal5 to any other signal

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

set path $::env(OWN_TOP_DB)
if {![file isfile $path] || [file size $path] == 0} {
  error "missing input: '$path'"
}
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne "xbr_top"} {
  error "missing input: '$path' holds [$block getName], not xbr_top"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc box {shape} {
  set dbu $::dbu
  list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
    [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]
}

# The side of a box that lies on an edge of the outline, or "inside".
proc side {shape outline} {
  lassign $shape x1 y1 x2 y2
  lassign $outline left bottom right top
  foreach {name distance} [list west [expr {abs($x1 - $left)}] east [expr {abs($x2 - $right)}] \
                                south [expr {abs($y1 - $bottom)}] north [expr {abs($y2 - $top)}]] {
    if {$distance < 0.001} {
      return $name
    }
  }
  return inside
}

# TILES
# Orientation and quadrant of each copy
set expected {
  u_tile0 {R0 west south}
  u_tile1 {MY east south}
  u_tile2 {MX west north}
  u_tile3 {R180 east north}
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbr_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
if {[lsort [dict keys $tiles]] ne [lsort [dict keys $expected]]} {
  error "missing input: tiles [lsort [dict keys $tiles]], expected [dict keys $expected]"
}
set outlines {}
dict for {name inst} $tiles {
  lassign [dict get $expected $name] orient column row
  set outline [box [$inst getBBox]]
  dict set outlines $name $outline
  lassign $outline x1 y1 x2 y2
  set at_column [expr {($x1 + $x2) / 2 < $die_center_x ? "west" : "east"}]
  set at_row [expr {($y1 + $y2) / 2 < $die_center_y ? "south" : "north"}]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], expected $orient"
  }
  if {$at_column ne $column || $at_row ne $row} {
    fail "$name stands $at_row $at_column, expected $row $column"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}

# CHANNELS AND ARM
foreach {south north} {u_tile0 u_tile2 u_tile1 u_tile3} {
  set channel [expr {[lindex [dict get $outlines $north] 1] - [lindex [dict get $outlines $south] 3]}]
  if {$channel <= 0 || $channel > $channel_max} {
    fail [format "channel between %s and %s is %.2f um, limit %.0f" $south $north $channel $channel_max]
  } else {
    puts [format "channel between %s and %s: %.2f um" $south $north $channel]
  }
}
foreach {west east} {u_tile0 u_tile1 u_tile2 u_tile3} {
  set arm [expr {[lindex [dict get $outlines $east] 0] - [lindex [dict get $outlines $west] 2]}]
  if {$arm < $arm_min} {
    fail [format "arm between %s and %s is %.2f um, at least %.0f" $west $east $arm $arm_min]
  } else {
    puts [format "arm between %s and %s: %.2f um" $west $east $arm]
  }
}
set arm_left [lindex [dict get $outlines u_tile0] 2]
set arm_right [lindex [dict get $outlines u_tile1] 0]
set channel_center [expr {([lindex [dict get $outlines u_tile0] 3] + [lindex [dict get $outlines u_tile2] 1]) / 2}]

# CLOCK ROOT
set root [$block findBTerm clk]
set root_pins [expr {$root eq "NULL" ? {} : [$root getBPins]}]
if {[llength $root_pins] != 1} {
  fail "clk has [llength $root_pins] pins, expected one at the spine center"
} else {
  set root_box [lindex [[lindex $root_pins 0] getBoxes] 0]
  lassign [box $root_box] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set layer [[$root_box getTechLayer] getName]
  if {$layer ne "TopMetal1" || abs($x - ($arm_left + $arm_right) / 2) > $root_tolerance ||
      abs($y - $channel_center) > $root_tolerance} {
    fail [format "clk root at (%.2f, %.2f) on %s, not on TopMetal1 at the spine center (%.2f, %.2f)" \
      $x $y $layer [expr {($arm_left + $arm_right) / 2}] $channel_center]
  }
}

# TILE PIN SIDES
# Link edges face the die edge, clock pins the horizontal arm and every other pin the vertical arm.
set tile_pins_checked 0
dict for {name inst} $tiles {
  lassign [dict get $expected $name] orient column row
  set outer $column
  set arm_side [expr {$column eq "west" ? "east" : "west"}]
  set channel_side [expr {$row eq "south" ? "north" : "south"}]
  set wrong {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr tile_pins_checked
    set pin [$mterm getName]
    set wanted [expr {[string match link* $pin] ? $outer : ($pin eq "clk" ? $channel_side : $arm_side)}]
    set found [side [box [$iterm getBBox]] [dict get $outlines $name]]
    if {$found ne $wanted} {
      lappend wrong "$pin ($found, not $wanted)"
    }
  }
  if {[llength $wrong]} {
    fail "$name has [llength $wrong] pins on the wrong side, first [lrange $wrong 0 2]"
  }
}

# TOP PIN SIDES
# A link port reaches its tile pin through a chain of buffers and hold delay cells only.
proc tile_pins {net depth {visited {}}} {
  lappend visited $net
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "xbr_tile"} {
      lappend found $iterm
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && $next ni $visited && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend found {*}[tile_pins $next [expr {$depth - 1}] $visited]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set die_box [box $die]
set ports_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  lassign [box [$bterm getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set found [side [list $x1 $y1 $x2 $y2] $die_box]
  incr ports_checked
  if {[regexp {^link([0-7])_} $name -> port]} {
    set tile "u_tile[expr {$port / 2}]"
    set wanted [lindex [dict get $expected $tile] 1]
    set net [$bterm getNet]
    set behind [expr {$net eq "NULL" ? {} : [tile_pins $net 12]}]
    if {[llength $behind] != 1 || [[[lindex $behind 0] getInst] getName] ne $tile} {
      fail "port $name reaches [llength $behind] pins of $tile"
    } else {
      lassign [box [[lindex $behind 0] getBBox]] - tile_y1 - tile_y2
      if {abs($y - ($tile_y1 + $tile_y2) / 2) > $in_line_tolerance} {
        fail [format "port %s at y %.2f is not in line with its tile pin at y %.2f" $name $y \
          [expr {($tile_y1 + $tile_y2) / 2}]]
      }
    }
  } elseif {[string match apb_* $name] || $name eq "pclk"} {
    set wanted north
  } elseif {[regexp {^(clkstop|rst_n|presetn|test_mode|scan_en|scan_in|scan_out)} $name]} {
    set wanted south
  } else {
    fail "port $name has no side in the floorplan"
    continue
  }
  if {$found ne $wanted} {
    fail "port $name is on the $found side, expected $wanted"
  } elseif {$wanted in {north south} && ($x < $arm_left || $x > $arm_right)} {
    fail [format "port %s at x %.2f lies outside the vertical arm" $name $x]
  }
}

# H-TREE WIRES
# The H-tree nets are the four tap nets, which reach the tile clock pins, the arms, which feed
# their tap buffers, and the nets from the clk pin to the arm drivers: the root net, the trunk from
# buffer to buffer and the split. Every wire segment of them is read. A stub on a tile clock pin's
# own layer, in line with the pin and at most pin_access_max outside the tile, is the pin's access,
# since the pin lies under the tile's obstruction. Vias are not runs and are not judged.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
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
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        # each layer's box of the via, placed where the shape stands
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        set landings {}
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq "NULL"} continue
          lappend landings [list [[$via_box getTechLayer] getName] \
                              {*}[lmap value [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]] \
                                    delta [list $dx $dy $dx $dy] {expr {($value + $delta) / double($::dbu)}}]]
        }
        lappend shapes [list via $layers {*}[box $shape] $landings]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] {*}[box $shape]]
      }
    }
  }
  return $shapes
}

proc pin_access {segment layer pin} {
  lassign $segment x1 y1 x2 y2
  lassign [box [$pin getBBox]] px1 py1 px2 py2
  lassign [dict get $::outlines [[$pin getInst] getName]] left bottom right top
  set pin_layer [[lindex [join [$pin getGeometries]] 0] getName]
  if {$layer ne $pin_layer || $x1 < $px1 - 0.001 || $x2 > $px2 + 0.001 || $y2 < $py1 || $y1 > $py2} {
    return 0
  }
  set outside [expr {max($y2 - $top, $bottom - $y1)}]
  set inside_low [expr {max($y1, $bottom)}]
  set inside_high [expr {min($y2, $top)}]
  set within_pin [expr {$inside_low >= $inside_high || ($inside_low >= $py1 - 0.001 && $inside_high <= $py2 + 0.001)}]
  expr {$outside <= $::pin_access_max && $within_pin}
}

set htree_nets {}
set tap_pins {}
dict for {name inst} $tiles {
  set pin [$inst findITerm clk]
  set tap_net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  set tap [expr {$tap_net eq "NULL" ? "NULL" : [$tap_net getFirstOutput]}]
  if {$tap eq "NULL" || [[[$tap getInst] getMaster] isBlock]} {
    fail "$name clk is not driven by a tap buffer"
    continue
  }
  dict set htree_nets [$tap_net getName] $tap_net
  dict set tap_pins [$tap_net getName] $pin
  foreach input [[$tap getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
      dict set htree_nets [[$input getNet] getName] [$input getNet]
    }
  }
}

# From the root pin, each buffer's output net is followed until it reaches an arm driver.
set arm_drivers {}
dict for {name net} $htree_nets {
  if {![dict exists $tap_pins $name] && [$net getFirstOutput] ne "NULL"} {
    lappend arm_drivers [[$net getFirstOutput] getInst]
  }
}
set trunk_net [expr {$root eq "NULL" ? "NULL" : [$root getNet]}]
if {$trunk_net eq "NULL"} {
  fail "clk has no net"
}
for {set depth 0} {$trunk_net ne "NULL"} {incr depth} {
  dict set htree_nets [$trunk_net getName] $trunk_net
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [lmap iterm $loads {expr {[$iterm getInst] in $arm_drivers ? 1 : [continue]}}]]} break
  set output [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] findITerm X] : "NULL"}]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth >= 30} {
    fail "the clock trunk ends at [$trunk_net getName] without reaching an arm driver"
    break
  }
  set trunk_net [$output getNet]
}

set htree_length {}
proc add_length {key length} {
  if {![dict exists $::htree_length $key]} {
    dict set ::htree_length $key 0.0
  }
  dict set ::htree_length $key [expr {[dict get $::htree_length $key] + $length}]
}

dict for {name net} $htree_nets {
  if {[$net isSpecial]} {
    fail "H-tree net $name is a special net, which extraction leaves out"
  }
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    fail "H-tree net $name has no routed wire"
    continue
  }
  set wrong {}
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "via"} continue
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {abs($dx - $dy) < 0.001} continue
    set direction [expr {$dx > $dy ? "horizontal" : "vertical"}]
    set wanted [expr {$dx > $dy ? $htree_run_layer : $htree_drop_layer}]
    # center line, without the half width beyond each end
    set length [expr {abs($dx - $dy)}]
    if {$layer eq $wanted} {
      add_length $layer $length
    } elseif {$direction eq "vertical" && [dict exists $tap_pins $name] &&
              [pin_access [lrange $shape 2 end] $layer [dict get $tap_pins $name]]} {
      add_length "$layer, pin access" $length
    } else {
      lappend wrong [format "%s run on %s at (%.2f %.2f %.2f %.2f)" $direction $layer $x1 $y1 $x2 $y2]
    }
  }
  if {[llength $wrong]} {
    fail "H-tree net $name has [llength $wrong] runs off $htree_run_layer and $htree_drop_layer, first [lindex $wrong 0]"
  }
}
puts "H-tree nets: [lsort [dict keys $htree_nets]]"
dict for {layer length} $htree_length {
  puts [format "H-tree wire on %s: %.2f um" $layer $length]
}

# SIGNALS ON THE H-TREE LAYER
# No other signal net may use TopMetal1.
set on_drop_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $htree_nets [$net getName]]} continue
  set shapes [wire_shapes $net]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend shapes [list wire [[$sbox getTechLayer] getName] {*}[box $sbox]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape kind layers x1 y1 x2 y2
    if {$htree_drop_layer ni $layers} continue
    lappend on_drop_layer [$net getName]
    break
  }
}
if {[llength $on_drop_layer]} {
  fail "[llength $on_drop_layer] signal nets besides the H-tree have wires on $htree_drop_layer, first [lrange $on_drop_layer 0 2]"
} else {
  puts "no signal net besides the H-tree on $htree_drop_layer"
}

# SPACING TO THE H-TREE ON ITS RUN LAYER
# No routed wire or via landing of another signal or clock net may come nearer than the clock
# rule's spacing to a Metal5 shape of an H-tree net: its runs and the Metal5 landings of its vias,
# which at a TopMetal1 drop are wider than the run. Supply shapes keep the layer's own spacing,
# which the design rule check judges.
proc layer_boxes {net layer} {
  set boxes {}
  foreach shape [wire_shapes $net] {
    lassign $shape kind layers x1 y1 x2 y2 landings
    if {$kind eq "wire"} {
      if {$layers eq $layer} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
      continue
    }
    foreach landing $landings {
      if {[lindex $landing 0] eq $layer} {
        lappend boxes [lrange $landing 1 end]
      }
    }
  }
  return $boxes
}

set bin 50.0
set clock_bins {}
set clock_boxes 0
dict for {name net} $htree_nets {
  foreach clock_box [layer_boxes $net $htree_run_layer] {
    incr clock_boxes
    lassign $clock_box x1 y1 x2 y2
    for {set bx [expr {int(floor(($x1 - $htree_run_spacing) / $bin))}]} {$bx <= int(floor(($x2 + $htree_run_spacing) / $bin))} {incr bx} {
      for {set by [expr {int(floor(($y1 - $htree_run_spacing) / $bin))}]} {$by <= int(floor(($y2 + $htree_run_spacing) / $bin))} {incr by} {
        dict lappend clock_bins "$bx $by" [list $name {*}$clock_box]
      }
    }
  }
}
if {$clock_boxes == 0} {
  fail "no H-tree net has a shape on $htree_run_layer"
}
set nearest ""
set too_near {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $htree_nets [$net getName]]} continue
  foreach other [layer_boxes $net $htree_run_layer] {
    lassign $other x1 y1 x2 y2
    for {set bx [expr {int(floor($x1 / $bin))}]} {$bx <= int(floor($x2 / $bin))} {incr bx} {
      for {set by [expr {int(floor($y1 / $bin))}]} {$by <= int(floor($y2 / $bin))} {incr by} {
        if {![dict exists $clock_bins "$bx $by"]} continue
        foreach item [dict get $clock_bins "$bx $by"] {
          lassign $item name cx1 cy1 cx2 cy2
          set gap_x [expr {max(0.0, max($x1, $cx1) - min($x2, $cx2))}]
          set gap_y [expr {max(0.0, max($y1, $cy1) - min($y2, $cy2))}]
          set distance [expr {hypot($gap_x, $gap_y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$net getName] $name $x1 $y1]
          }
          if {$distance < $htree_run_spacing - 0.0005} {
            dict set too_near [$net getName] $name
          }
        }
      }
    }
  }
}
if {$nearest eq ""} {
  puts "no other net on $htree_run_layer within [format %.2f $htree_run_spacing] um of the H-tree\
        ($clock_boxes H-tree shapes)"
} else {
  lassign $nearest distance other name x y
  set text [format "nearest other net on %s to the H-tree: %.3f um, %s to %s at (%.3f, %.3f)" \
              $htree_run_layer $distance $other $name $x $y]
  if {[dict size $too_near]} {
    fail "[dict size $too_near] nets closer than [format %.2f $htree_run_spacing] um to the H-tree on\
          $htree_run_layer; $text"
  } else {
    puts "$text ($clock_boxes H-tree shapes, at least [format %.2f $htree_run_spacing] um)"
  }
}

puts "checked the sides of $tile_pins_checked tile pins and $ports_checked ports"
puts [expr {[llength $failures] ? "FAIL [llength $failures] floorplan targets missed" : "PASS top floorplan targets"}]
exit [expr {[llength $failures] ? 1 : 0}]
