# BAND STRAPS
# Metal5 straps cross the logic band under the TopMetal1 stripes. Each lies over a Metal1 rail of its
# own net and takes that rail's supply by Via1 to Via4 stacks along its length, so the band's grid is
# rails, straps and stripes. The grid generator cannot draw them: with Metal5 in the core grid it
# stops at PDN-0178 and PDN-0179, because the rails and Metal5 both run east to west. The straps
# are drawn here after it, and the rails under them lose the generator's direct stacks to TopMetal1.
# Every other rail keeps its direct stacks, since no strap crosses it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set top_via1 [$tech findLayer TopVia1]

set strap_width [expr {round(1.6 * $dbu)}]             ;# two TopVia1 cuts across, as Metal5 wider than 1.4 um needs
set strap_rails 10                                     ;# rails of one net between straps, 20 rows
set cut [expr {round(0.42 * $dbu)}]                    ;# TopVia1 size and spacing
set enclosure_below [expr {round(0.1 * $dbu)}]
set enclosure_above [expr {round(0.42 * $dbu)}]

# BAND
# Between the two SRAM rows, clear of the pin edge keep-outs
set keepout [expr {round($::env(TILE_PIN_EDGE_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $keepout)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $keepout)}]
  }
}

# TOPMETAL1 STRIPES
# Each net's stripes, as x ranges, and the span that the straps cover
set stripes [dict create VDD {} VSS {}]
set span_left ""
set span_right ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal1} continue
      if {[$shape yMin] > $band_bottom || [$shape yMax] < $band_top} continue
      dict lappend stripes $net_name [list [$shape xMin] [$shape xMax]]
      if {$span_left eq "" || [$shape xMin] < $span_left} {
        set span_left [$shape xMin]
      }
      if {$span_right eq "" || [$shape xMax] > $span_right} {
        set span_right [$shape xMax]
      }
    }
  }
  if {[llength [dict get $stripes $net_name]] < 2} {
    error "band_straps: fewer than two TopMetal1 stripes of $net_name cross the band"
  }
  dict set stripes $net_name [lsort -integer -index 0 [dict get $stripes $net_name]]
}

# RAILS
# The y of every Metal1 rail of each net that runs the whole span inside the band
set rails [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal1 || [$shape getWireShapeType] ne "FOLLOWPIN"} continue
      if {[$shape xMin] > $span_left || [$shape xMax] < $span_right} continue
      set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$middle - $strap_width / 2 < $band_bottom || $middle + $strap_width / 2 > $band_top} continue
      dict lappend rails $net_name $middle
    }
  }
  dict set rails $net_name [lsort -integer -unique [dict get $rails $net_name]]
}

# TOPVIA1 ARRAY
lassign [lindex [dict get $stripes VDD] 0] left right
set cut_columns [expr {($right - $left - 2 * $enclosure_above + $cut) / (2 * $cut)}]
set cut_rows [expr {($strap_width - 2 * $enclosure_below + $cut) / (2 * $cut)}]
set params [odb::dbViaParams]
$params setBottomLayer $metal5
$params setCutLayer $top_via1
$params setTopLayer $top_metal1
$params setXCutSize $cut
$params setYCutSize $cut
$params setXCutSpacing $cut
$params setYCutSpacing $cut
$params setXBottomEnclosure $enclosure_below
$params setYBottomEnclosure $enclosure_below
$params setXTopEnclosure $enclosure_above
$params setYTopEnclosure $enclosure_above
$params setNumCutRows $cut_rows
$params setNumCutCols $cut_columns
set via [odb::dbVia_create $block band_strap_via]
$via setViaParams $params

# RAIL STACK
# One Via1 to Via4 stack, four cuts in a row on the rail. As in the grid generator's stacks, each pad
# has its 0.05 um end enclosure along its layer's tracks and 0.005 um across them, so a Metal3 pad
# blocks one track and a Metal2 or Metal4 pad about four.
set stack_cut [expr {round(0.19 * $dbu)}]
set stack_spacing [expr {round(0.22 * $dbu)}]
set end_enclosure [expr {round(0.05 * $dbu)}]
set side_enclosure [expr {round(0.005 * $dbu)}]
set stack_cuts 4
set stack_half_width [expr {($stack_cuts * $stack_cut + ($stack_cuts - 1) * $stack_spacing) / 2 + $end_enclosure}]
set stack {}
foreach level {1 2 3 4} {
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal$level]
  $params setCutLayer [$tech findLayer Via$level]
  $params setTopLayer [$tech findLayer Metal[expr {$level + 1}]]
  $params setXCutSize $stack_cut
  $params setYCutSize $stack_cut
  $params setXCutSpacing $stack_spacing
  $params setYCutSpacing $stack_spacing
  foreach side {Bottom Top} layer [list Metal$level Metal[expr {$level + 1}]] {
    set x_enclosure $end_enclosure
    set y_enclosure $end_enclosure
    if {$layer in {Metal2 Metal4}} {
      set x_enclosure $side_enclosure
    } elseif {$layer eq "Metal3"} {
      set y_enclosure $side_enclosure
    }
    $params setX${side}Enclosure $x_enclosure
    $params setY${side}Enclosure $y_enclosure
  }
  $params setNumCutRows 1
  $params setNumCutCols $stack_cuts
  set rail_via [odb::dbVia_create $block band_rail_via$level]
  $rail_via setViaParams $params
  lappend stack $rail_via
}

# Four stacks for each stripe pitch of a net (18.9 um), one under each stripe of the net. A strap
# rail then drops about half as much as a rail fed by direct stacks every 75.6 um.
lassign [lindex [dict get $stripes VDD] 0] first_left first_right
lassign [lindex [dict get $stripes VDD] 1] second_left second_right
set stack_pitch [expr {($second_left - $first_left) / 4}]

# STRAPS
set count 0
set stack_count 0
set removed 0
foreach net_name {VSS VDD} first_rail [list 0 [expr {$strap_rails / 2}]] {
  set net [$block findNet $net_name]
  set net_rails [dict get $rails $net_name]
  set net_stripes [dict get $stripes $net_name]
  lassign [lindex $net_stripes 0] left right
  set stack_origin [expr {($left + $right) / 2}]
  set low [expr {$span_left + $stack_half_width}]
  set high [expr {$span_right - $stack_half_width}]
  set first_stack [expr {$stack_origin - (($stack_origin - $low) / $stack_pitch) * $stack_pitch}]

  for {set index $first_rail} {$index < [llength $net_rails]} {incr index $strap_rails} {
    set middle [lindex $net_rails $index]

    # Direct stacks of the rail, replaced by the strap
    set replaced {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {([$shape yMin] + [$shape yMax]) / 2 != $middle} continue
        if {[$shape xMin] < $span_left || [$shape xMax] > $span_right} continue
        if {[$shape isVia] || ([$shape getTechLayer] eq $metal5 && [$shape getWireShapeType] eq "DRCFILL")} {
          lappend replaced $shape
        }
      }
    }
    foreach shape $replaced {
      odb::dbSBox_destroy $shape
    }
    incr removed [llength $replaced]

    set swire [odb::dbSWire_create $net ROUTED]
    set bottom [expr {$middle - $strap_width / 2}]
    odb::dbSBox_create $swire $metal5 $span_left $bottom $span_right [expr {$bottom + $strap_width}] STRIPE
    foreach stripe $net_stripes {
      lassign $stripe left right
      odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] $middle STRIPE
    }
    for {set x $first_stack} {$x <= $high} {incr x $stack_pitch} {
      foreach rail_via $stack {
        odb::dbSBox_create $swire $rail_via $x $middle STRIPE
      }
      incr stack_count
    }
    incr count
  }
}
if {$count == 0} {
  error "band_straps: no strap fits the band"
}
puts "band_straps: $count Metal5 straps over rails, [format %.2f [expr {$strap_width / double($dbu)}]] um wide, every\
  [expr {2 * $strap_rails}] rows for each net, $stack_count rail stacks at\
  [format %.2f [expr {$stack_pitch / double($dbu)}]] um, $removed direct stack shapes removed"
