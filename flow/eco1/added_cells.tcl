# Writes the outlines of the cells that the ECO stage added, one "name x1 y1 x2 y2" line each in um,
# for the close-up picture.
read_db $::env(ECO1_IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(ECO1_IMAGE_SHAPES) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco1_* $name] && ![string match clkbuf_eco1_* $name] && ![string match {u_apb_regs.clkstop_seen*} $name]} continue
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  incr count
}
close $out
if {$count == 0} {
  error "added cells: no cell of the ECO in the database"
}
puts "added cells: $count outlines"
