set block [ord::get_db_block]
set tech [ord::get_db_tech]

# H-TREE WIRES TO ROUTED WIRES
# htree_wires.tcl drew the H-tree as special wires, which both routers leave alone. Extraction,
# the DEF and the SPEF read only routed wires, so each net gets its route again as a routed wire,
# from the net's htree_route property, and becomes an ordinary net. The shapes are the same, each
# layer at the width that the net's clock rule gives it.
# The property stays, so that a later change that runs the detailed router can hold the nets again.
proc layer_rule {net layer} {
  set rule [$net getNonDefaultRule]
  expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}
}

proc start_path {encoder net layer {junction ""}} {
  set rule [layer_rule $net $layer]
  if {$junction eq ""} {
    if {$rule eq "NULL"} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED $rule
    }
  } elseif {$rule eq "NULL"} {
    $encoder newPath $junction ROUTED
  } else {
    $encoder newPath $junction ROUTED $rule
  }
}

# KEEP-OUT
# The obstructions beside the drawn Metal5 shapes have served once detailed routing has ended. A
# routed wire that touches an obstruction counts as a short, so they go now: each Metal5
# obstruction whose box htree_wires.tcl listed in the block's htree_keepout property. Every listed
# box must be found.
set listed [odb::dbStringProperty_find $block htree_keepout]
if {$listed eq "NULL"} {
  error "htree release: the block has no htree_keepout property"
}
set keepout {}
foreach box [$listed getValue] {
  dict incr keepout $box
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} continue
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $keepout $key] || [dict get $keepout $key] == 0} continue
  dict incr keepout $key -1
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {$removed != [llength [$listed getValue]]} {
  error "htree release: removed $removed of [llength [$listed getValue]] keep-out obstructions"
}
puts "htree release: $removed keep-out obstructions removed"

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
          start_path $encoder $net $layer
          set junction [$encoder addPoint $x $y]
        }
        from {
          lassign [dict get $points [lindex $step 1]] junction layer x y
          start_path $encoder $net $layer $junction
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
          set next [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          if {[layer_rule $net $next] ne [layer_rule $net $layer]} {
            start_path $encoder $net $next $junction
          }
          set layer $next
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
set drawn [odb::dbIntProperty_find $block htree_nets]
set expected [expr {$drawn eq "NULL" ? 0 : [$drawn getValue]}]
if {$released == 0 && $expected == 0} {
  puts "htree release: no drawn H-tree nets, the router's wires stand"
} elseif {$released != $expected} {
  error "htree release: $released nets with a drawn route, expected $expected"
}
