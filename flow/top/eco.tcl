read_db $::env(TOP_ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# Only cells of the same outline and pin shapes are swapped, so the routed wires stay as they are.
# Every entry names the master it expects to find, and a mismatch stops the stage, since a rebuilt
# layout needs its own entries.
#
# The seventh routed run put the spine's latest register at 5.120 ns at slow, 20 ps over the
# insertion cap, behind a dlygate4sd2 that drives 37 fF ahead of clk_spine_root. A dlygate4sd1
# moves every spine register 0.08 ns earlier (4.650 to 5.039 ns in flat timing with the sign-off
# extraction), and the tile-to-matcher setup paths keep +0.027 ns.
set swaps {
  clk_spine_delay_0_9199 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
}

foreach {name expected replacement} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    error "eco: $name is $master, expected $expected"
  }
  set new_master [$db findMaster $replacement]
  if {$new_master eq "NULL"} {
    error "eco: no master $replacement"
  }
  if {![$inst swapMaster $new_master]} {
    error "eco: swapping $name to $replacement failed"
  }
  puts "eco: $name $expected -> $replacement"
}

write_db $::env(TOP_ECO_OUT)
