# Writes the wire rectangles of the drawn clock nets (those with an htree_route property, from the
# root pin to the tile clock pins) for the layout picture, one "layer x1 y1 x2 y2" line each, in um.
read_db $::env(TOP_IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set nets {}
foreach net [$block getNets] {
  if {[odb::dbStringProperty_find $net htree_route] ne "NULL"} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "htree_shapes: no net has a drawn route"
}

set out [open $::env(TOP_IMAGE_SHAPES) w]
set count 0
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "htree_shapes: [$net getName] has no routed wire"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $out [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] [expr {[$shape xMin] / $dbu}] \
        [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
      incr count
    }
  }
}
close $out
puts "htree_shapes: $count rectangles of [llength [lsort -unique $nets]] nets"
