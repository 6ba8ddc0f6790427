# LEFTOVER WIRES
# Antenna repair takes the design as detail-routed and leaves its estimated wires on every net that
# it checked. The detailed router would start from those and stop on pins without access points
# (DRT-1231), so they go, and routing starts from the guides. The drawn clock nets, the root net
# among them, are special and keep their wires.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "leftover wires: removed from $removed nets"
