set block [ord::get_db_block]
set tech [ord::get_db_tech]

# H-TREE WIRES TO ROUTED WIRES
# htree_wires.tcl drew the H-tree as special wires, which both routers leave alone. Extraction,
# the DEF and the SPEF read only routed wires, so each net gets its route again as a routed wire,
# from the net's htree_route property, and becomes an ordinary net. The shapes are the same. The
# property stays, so that a later change that runs the detailed router can hold the nets again.
set released 0
foreach net [$block getNets] {
  set route [odb::dbStringProperty_find $net htree_route]
  if {$route eq "NULL"} continue
  set name [$net getName]
  if {![$net isSpecial] || [$net getWire] ne "NULL"} {
    error "htree release: $name is no longer a special net without routed wires"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set points {}
  set length {}
  foreach path [$route getValue] {
    foreach step $path {
      switch [lindex $step 0] {
        start {
          lassign $step - layer_name x y
          set layer [$tech findLayer $layer_name]
          $encoder newPath $layer ROUTED
          set junction [$encoder addPoint $x $y]
        }
        from {
          lassign [dict get $points [lindex $step 1]] junction layer x y
          $encoder newPath $junction ROUTED
        }
        at {
          dict set points [lindex $step 1] [list $junction $layer $x $y]
        }
        to {
          lassign $step - next_x next_y
          dict incr length [$layer getName] [expr {abs($next_x - $x) + abs($next_y - $y)}]
          set junction [$encoder addPoint $next_x $next_y]
          set x $next_x
          set y $next_y
        }
        via {
          set via [$tech findVia [lindex $step 1]]
          set junction [$encoder addTechVia $via]
          set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        pin {
          lassign $step - inst_name pin_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
        }
      }
    }
  }
  $encoder end

  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  incr released
  puts "htree release: $name [join [lmap {layer value} $length {format "%s %.3f um" $layer [expr {$value / double([$block getDbUnitsPerMicron])}]}] ", "]"
}

# A layout whose H-tree was left to the router has nothing to release, and the floorplan targets
# check then fails it on the layers. A partial set is an error here.
if {$released == 0} {
  puts "htree release: no drawn H-tree nets, the router's wires stand"
} elseif {$released != 6} {
  error "htree release: $released nets with a drawn route, expected the 2 arms and 4 tap nets"
}
