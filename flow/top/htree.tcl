set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOORPLAN_DATA)
lassign $::top_center center_x center_y

set insertion_min 4.6                          ;# ns at slow, every flop and SRAM clock pin
set insertion_max 5.1

# Extraction put the tiles' leaves 0.16 ns later than placement parasitics did in the fifth routed
# run (0.13 ns of it at the taps), so the trunk aims that much short of the window's middle.
set extraction_lag 0.13                        ;# ns, tiles' leaves
set ::insertion_target [expr {($insertion_min + $insertion_max) / 2 - $extraction_lag}]
set arm_offset 12.0                            ;# um from the center to each arm driver

# TIMING SETUP
# Arrivals here are nominal at the slow corner, the latest of the loaded corners, so the derates
# are taken out until post_cts.tcl reads the SDC again. Clock wires are estimated as Metal5, where
# the H-tree arms run.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set cell [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] \
    [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Net names never repeat an instance name, since a SPEF reader takes NAME:N for a pin of the
# instance NAME and leaves the net unannotated.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SINKS
set root_net [[$block findBTerm clk] getNet]
set tile_pins {}
set ::spine_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "xbr_tile"} {
    dict set tile_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend ::spine_sinks $iterm
  }
}
if {[dict size $tile_pins] != 4} {
  error "htree: clk reaches [dict size $tile_pins] tile clock pins, expected 4"
}

# ROOT AND TRUNK
# Both buffers start in the two rows north of the arm drivers, where the trunk is laid out once its
# delay cells are in.
set root_buffer [place_cell sg13g2_buf_8 clk_root_buffer $center_x [expr {$center_y + 1.5 * 3.78}]]
[$root_buffer findITerm A] connect $root_net
set trunk_start [clock_net clk_trunk_start]
[$root_buffer findITerm X] connect $trunk_start
set trunk_end [place_cell sg13g2_buf_8 clk_trunk_end [expr {$center_x - 6.0}] [expr {$center_y + 2.5 * 3.78}]]
[$trunk_end findITerm A] connect $trunk_start
set split [clock_net clk_split]
[$trunk_end findITerm X] connect $split

# ARMS AND TAPS
# The tiles are mirror images about both arms, so the four branches from the split to the taps
# have the same cells and the same wire. The arms and the tap nets get their own wires on Metal5
# and TopMetal1 once every cell is placed, just before global routing (htree_wires.tcl).
foreach side {west east} sign {-1 1} {
  set driver [place_cell sg13g2_buf_16 clk_arm_driver_$side \
                [expr {$center_x + $sign * $arm_offset}] $center_y]
  [$driver findITerm A] connect $split
  set arm [clock_net clk_arm_$side]
  [$driver findITerm X] connect $arm
  dict set arms $side $arm
}

# A tap stands in the channel's first row next to its tile's clock pin.
dict for {tile iterm} $tile_pins {
  lassign [pin_center $iterm] x y
  set side [expr {$x < $center_x ? "west" : "east"}]
  set y [expr {$y < $center_y ? $y + 3.78 / 2 : $y - 3.78 / 2}]
  set tap [place_cell sg13g2_buf_8 clk_tap_buffer_$tile $x $y]
  [$tap findITerm A] connect [dict get $arms $side]
  set tap_net [clock_net clk_tap_$tile]
  [$tap findITerm X] connect $tap_net
  $iterm disconnect
  $iterm connect $tap_net
}

# SPINE BRANCH
# The spine's registers leave the split through a buffer of their own. The tree builder fills in
# clk_spine, and post_cts.tcl delays the branch to the tiles' mean leaf arrival.
set spine_root [place_cell sg13g2_buf_8 clk_spine_root $center_x [expr {$center_y - 3.78}]]
[$spine_root findITerm A] connect $split
set spine_net [clock_net clk_spine]
[$spine_root findITerm X] connect $spine_net
foreach iterm $::spine_sinks {
  $iterm disconnect
  $iterm connect $spine_net
}
puts "htree: [llength $::spine_sinks] spine sinks moved to clk_spine"

# TILE INSERTION
source $::env(TOP_FLOW)/tile_insertion.tcl
set ::tile_insertion [tile_insertion $::env(SLOW_LIB_FILES) slow]

proc tap_arrivals {} {
  set arrivals {}
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    lappend arrivals [get_property [get_pins $tile/clk] arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TRUNK DELAY
# Delay cells go in right after the root buffer until the tiles' mean leaf arrival is within half a
# buf_2 of the target. Each pass takes the largest step that does not overshoot.
set ::delay_steps {
  sg13g2_dlygate4sd3_1 0.85
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.35
  sg13g2_buf_2         0.065
}

proc delay_step {gap} {
  foreach {cell step} $::delay_steps {
    if {$gap > $step * 0.9} {
      return $cell
    }
  }
  return ""
}

proc delay_before {iterm cell name x y} {
  insert_buffer -buffer_cell $cell -load_pins [list [$iterm getName]] -location [list $x $y] \
    -buffer_name ${name}_ -net_name ${name}_clk_
  [[$iterm getNet] getFirstOutput] getInst
}

estimate_parasitics -placement
set count 0
while 1 {
  set leaves [expr {[mean [tap_arrivals]] + $::tile_insertion}]
  set cell [delay_step [expr {$::insertion_target - $leaves}]]
  puts [format "htree: trunk pass %d, tile leaves at %.3f ns, target %.3f ns" $count $leaves \
    $::insertion_target]
  if {$cell eq "" || $count >= 12} break
  set first [lsearch -inline -not [$trunk_start getITerms] [$root_buffer findITerm X]]
  set added [delay_before $first $cell clk_trunk_delay_$count \
               [expr {$center_x - 6.0 * ($count + 1)}] [expr {$center_y + 1.5 * 3.78}]]
  [[$added findITerm X] getNet] setSigType CLOCK
  incr count
  estimate_parasitics -placement
}

# TRUNK LAYOUT
# The chain from the root buffer to the trunk's last buffer is folded into the two rows north of the
# arm drivers. The root buffer stands in the first row with its input under the middle of the root
# pin, where the root net drops onto it. The chain runs west from it in that row and back east in
# the second, and ends in the trunk's last buffer west of the root buffer. Each cell's output faces
# the next cell, one site away. Every trunk wire (htree_wires.tcl) then joins two neighbours or
# turns at the west end of the fold, and none passes over a pin of another trunk cell, whose via
# stack it would block. The cells are FIRM from here on, so that legalization moves other cells.
proc trunk_chain {first last} {
  set chain [list $first]
  set inst $first
  while {$inst ne $last} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength $chain] > 20} {
      error "htree: the trunk branches or runs on after [$inst getName]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
  }
  return $chain
}

proc row_at {y x} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      return $row
    }
  }
  error "htree: no row at y [expr {$y / 1000.0}] um under the root pin"
}

# The cell's west edge goes to the nearest site from x, turned so that its output faces the side.
proc place_in_row {inst row x side} {
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  set east [expr {[lindex [pin_center [$inst findITerm X]] 0] > [lindex [pin_center [$inst findITerm A]] 0]}]
  if {$east != ($side eq "east")} {
    $inst setOrient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
}

set chain [trunk_chain $root_buffer $trunk_end]
set delays [lrange $chain 1 end-1]
set root_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set first_row [row_at [expr {round(($center_y + 3.78) * $dbu)}] $root_x]
set second_row [row_at [expr {round(($center_y + 2 * 3.78) * $dbu)}] $root_x]
set gap [[$first_row getSite] getWidth]

place_in_row $root_buffer $first_row $root_x west
set input_offset [expr {round([lindex [pin_center [$root_buffer findITerm A]] 0] * $dbu) - [lindex [$root_buffer getLocation] 0]}]
place_in_row $root_buffer $first_row [expr {$root_x - $input_offset}] west

# The first row takes the fewest delay cells that leave the second row no longer than the first.
set widths [lmap inst $delays {expr {[[$inst getMaster] getWidth] + $gap}}]
set end_width [[$trunk_end getMaster] getWidth]
set fold [llength $delays]
for {set taken 0} {$taken < [llength $delays]} {incr taken} {
  set first_leg [tcl::mathop::+ 0 {*}[lrange $widths 0 [expr {$taken - 1}]]]
  set second_leg [expr {[tcl::mathop::+ 0 {*}[lrange $widths $taken end]] + $end_width}]
  if {$second_leg <= $first_leg} {
    set fold $taken
    break
  }
}

set x [lindex [$root_buffer getLocation] 0]
foreach inst [lrange $delays 0 [expr {$fold - 1}]] {
  set x [expr {$x - $gap - [[$inst getMaster] getWidth]}]
  place_in_row $inst $first_row $x west
}
foreach inst [list {*}[lrange $delays $fold end] $trunk_end] {
  place_in_row $inst $second_row $x east
  set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}
puts "htree: trunk of [llength $chain] cells folded after [expr {$fold + 1}], west end at [format %.3f [expr {[lindex [[lindex $chain $fold] getLocation] 0] / double($dbu)}]] um"
estimate_parasitics -placement

# REPORT
set taps [tap_arrivals]
puts [format "htree: taps %s ns at slow, spread %.1f ps, trunk of %d delay cells" \
  [join [lmap value $taps {format %.3f $value}] " "] \
  [expr {1000 * ([tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps])}] $count]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  puts [format "htree: %s clk slew %.3f ns" $tile [get_property [get_pins $tile/clk] slew_max]]
}
