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
# The root buffer stands a few rows south of the root pin, clear of the pin's via stack.
set root_buffer [place_cell sg13g2_buf_8 clk_root_buffer $center_x [expr {$center_y - 5 * 3.78}]]
[$root_buffer findITerm A] connect $root_net
set trunk_start [clock_net clk_trunk_start]
[$root_buffer findITerm X] connect $trunk_start
set trunk_end [place_cell sg13g2_buf_8 clk_trunk_end $center_x [expr {$center_y + 3.78}]]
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
# Delay cells go in ahead of the trunk's last buffer until the tiles' mean leaf arrival is within
# half a buf_2 of the target. Each pass takes the largest step that does not overshoot.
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
  set added [delay_before [$trunk_end findITerm A] $cell clk_trunk_delay_$count \
               [expr {$center_x - 6.0 * ($count + 1)}] [expr {$center_y + 3.78}]]
  [[$added findITerm X] getNet] setSigType CLOCK
  incr count
  estimate_parasitics -placement
}

# REPORT
set taps [tap_arrivals]
puts [format "htree: taps %s ns at slow, spread %.1f ps, trunk of %d delay cells" \
  [join [lmap value $taps {format %.3f $value}] " "] \
  [expr {1000 * ([tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps])}] $count]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  puts [format "htree: %s clk slew %.3f ns" $tile [get_property [get_pins $tile/clk] slew_max]]
}
