# SPINE BRANCH DELAY
# The spine's tree is balanced in itself but sits shallower than a tile's, so delay cells go in
# ahead of clk_spine_root until the spine registers' mean arrival meets the tiles' mean leaf
# arrival. Arrivals are still nominal at slow, as set up in htree.tcl.
# Placement parasitics read the spine's tree faster than extraction does, relative to the tiles:
# in the fifth routed run the tiles' leaves came 0.16 ns and the spine registers 0.33 ns later
# once extracted. The branch therefore stops the difference short of the tiles' mean leaf.
set extraction_lag 0.17                                    ;# ns, spine against the tiles' leaves
set block [ord::get_db_block]
set spine_root [[$block findInst clk_spine_root] findITerm A]
lassign $::top_center center_x center_y

proc spine_mean {} {
  set values {}
  foreach iterm $::spine_sinks {
    lappend values [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  return [mean $values]
}

estimate_parasitics -placement
set count 0
while 1 {
  set target [expr {[mean [tap_arrivals]] + $::tile_insertion - $extraction_lag}]
  set spine [spine_mean]
  puts [format "spine branch: pass %d, spine registers at %.3f ns, target %.3f ns" \
    $count $spine $target]
  set cell [delay_step [expr {$target - $spine}]]
  if {$cell eq "" || $count >= 12} break
  set added [delay_before $spine_root $cell clk_spine_delay_$count \
               [expr {$center_x + 6.0 * ($count + 1)}] [expr {$center_y - 3.78}]]
  [[$added findITerm X] getNet] setSigType CLOCK
  incr count
  estimate_parasitics -placement
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the SDC is read again here (SKIP_CTS_REPAIR_TIMING is set). It also restores the
# derates that htree.tcl took out.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
