# Writes the wire rectangles of the H-tree nets (the tile clock pins' nets and the arms that feed
# their tap buffers) for the layout picture, one "layer x1 y1 x2 y2" line each, in um.
read_db $::env(TOP_IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbr_tile"} continue
  set tap_net [[$inst findITerm clk] getNet]
  lappend nets $tap_net
  set tap [[$tap_net getFirstOutput] getInst]
  lappend nets [[$tap findITerm A] getNet]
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
