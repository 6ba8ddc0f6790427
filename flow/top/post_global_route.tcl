# LEFTOVER WIRES
# Pin access drops a via stack from the TopMetal1 root pin to Metal5. Antenna repair then takes
# the design as detail-routed and leaves its estimated wires on every net that it checked. The
# detailed router would start from those and stop on pins without access points (DRT-1231), so
# they go, and routing starts from the guides. The root net keeps its via stack.
set block [ord::get_db_block]
set root [$block findNet clk]
set removed 0
foreach net [$block getNets] {
  if {$net eq $root || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "leftover wires: removed from $removed nets"
