read_db $::env(HANDOFF_TOP_DB)
set block [ord::get_db_block]
set lef_file $::env(HANDOFF_OUT)/xbr_top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc rect {box} {
  return "     RECT  [join [lmap value $box {microns $value}] { }] ;\n"
}

# CLOCK ROOT ACCESS
# The chip reaches the root pin on TopMetal2 through one corridor from the nearest die edge, with
# a TopVia2 onto the pin. TopMetal2 is obstructed everywhere else except the supply straps, which
# are pins, and each strap's band out to the die edge, where the chip joins it. The corridor is a
# wire of the layer's minimum width with its spacing on both sides, clear of every strap. TopMetal1
# stays blocked except the pin itself.
source [file join [file dirname [info script]] open_area.tcl]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_left die_bottom die_right die_top
set root_pins [[$block findBTerm clk] getBPins]
if {[llength $root_pins] != 1 || [llength [[lindex $root_pins 0] getBoxes]] != 1} {
  error "abstract: clk has no single root pin shape"
}
set root [lindex [[lindex $root_pins 0] getBoxes] 0]
if {[[$root getTechLayer] getName] ne "TopMetal1"} {
  error "abstract: the root pin is on [[$root getTechLayer] getName], not TopMetal1"
}

set straps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set straps [lsort -unique $straps]
if {![llength $straps]} {
  error "abstract: no TopMetal2 supply strap in the top"
}

set top_metal2_layer [[ord::get_db_tech] findLayer TopMetal2]
set wire_width [$top_metal2_layer getWidth]
set wire_spacing [$top_metal2_layer getSpacing]
set route [root_route $die_box [expr {([$root xMin] + [$root xMax]) / 2}] [expr {([$root yMin] + [$root yMax]) / 2}] \
  $wire_width $wire_spacing $straps]
if {$route eq ""} {
  error "abstract: no TopMetal2 corridor of [microns $wire_width] um with [microns $wire_spacing] um spacing reaches the root pin"
}
lassign $route edge row length corridor

# A strap's band stays open out to an edge only where no other TopMetal2 shape lies on the way.
set openings $corridor
foreach strap $straps {
  lassign $strap x1 y1 x2 y2
  set opening $strap
  if {[box_free [list $die_left $y1 $x1 $y2] $straps]} {
    lset opening 0 $die_left
  }
  if {[box_free [list $x2 $y1 $die_right $y2] $straps]} {
    lset opening 2 $die_right
  }
  lappend openings $opening
}
set top_metal2 "    LAYER TopMetal2 ;\n"
set obstructions [open_boxes $die_box $openings]
foreach box $obstructions {
  append top_metal2 [rect $box]
}

set top_metal1 "    LAYER TopMetal1 ;\n"
foreach box [list \
  [list $die_left $die_bottom $die_right [$root yMin]] \
  [list $die_left [$root yMax] $die_right $die_top] \
  [list $die_left [$root yMin] [$root xMin] [$root yMax]] \
  [list [$root xMax] [$root yMin] $die_right [$root yMax]]] {
  append top_metal1 [rect $box]
}

set lef [open $lef_file]
set text [read $lef]
close $lef
foreach {layer shapes} [list TopMetal1 $top_metal1 TopMetal2 $top_metal2] {
  set pattern "    LAYER $layer ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
  if {[regsub $pattern $text $shapes text] != 1} {
    error "abstract: no whole-block $layer obstruction in $lef_file"
  }
}
set lef [open $lef_file w]
puts -nonewline $lef $text
close $lef
puts [format "abstract: TopMetal2 corridor from the %s edge, row at %s um, %s um long, %s um wide; %d straps, %d obstruction boxes" \
  $edge [microns $row] [microns $length] [microns [expr {$wire_width + 2 * $wire_spacing}]] [llength $straps] [llength $obstructions]]
