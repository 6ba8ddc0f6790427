# LEF VALUES
# OpenDB keeps the pins' antenna areas, but its Tcl interface cannot return them, so they are read
# from the LEF text as the chip would get it.
proc lef_pin_areas {path macro} {
  set file [open [input_file $path]]
  set lines [split [read $file] "\n"]
  close $file
  set areas {}
  set inside 0
  set pin ""
  foreach line $lines {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
      set inside [expr {$name eq $macro}]
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set areas $pin {0.0 0.0}
    } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+)} $line -> kind value]} {
      lassign [dict get $areas $pin] gate diff
      dict set areas $pin [expr {$kind eq "GATE" ? [list $value $diff] : [list $gate $value]}]
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    }
  }
  return $areas
}

proc lef_cumulative_ratio {paths layer} {
  foreach path $paths {
    set file [open [input_file $path]]
    set text [read $file]
    close $file
    if {[regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $text -> body] &&
        [regexp {\n\s*ANTENNACUMAREARATIO ([0-9.]+) ;} $body -> ratio]} {
      return $ratio
    }
  }
  error "missing input: no ANTENNACUMAREARATIO of $layer in [join $paths { }]"
}

set antenna_areas {}
foreach lef [setting HANDOFF_LEFS] {
  set antenna_areas [dict merge $antenna_areas [lef_pin_areas $lef xbr_top]]
}

# PIN CHOICE
# West-edge Metal3 pins only, so that every wire stays in the margin: the lowest output with
# diffusion, the nearest input below it for the joined net and the nearest above it for the input
# alone, both inputs with gate area and no diffusion of their own.
set block [ord::get_db_block]
set core_inst [$block findInst u_core]
set west_pins {}
foreach iterm [$core_inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || ![dict exists $antenna_areas $name]} continue
  set box [$iterm getBBox]
  set layer [[[lindex [shapes $mterm] 0] getTechLayer] getName]
  if {[$box xMin] != [lindex [$core_inst getLocation] 0] || $layer ne "Metal3"} continue
  lassign [dict get $antenna_areas $name] gate diff
  lappend west_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name [$mterm getIoType] $gate $diff \
    [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set west_pins [lsort -integer -index 0 $west_pins]
set output ""
foreach pin $west_pins {
  lassign $pin y name direction gate diff
  if {$direction eq "OUTPUT" && $diff > 0} {
    set output $pin
    break
  }
}
set joined_input ""
set lone_input ""
if {$output ne ""} {
  set output_y [lindex $output 0]
  foreach pin $west_pins {
    lassign $pin y name direction gate diff
    if {$direction ne "INPUT" || $gate <= 0 || $diff > 0} continue
    if {$y < $output_y} {
      set joined_input $pin
    } elseif {$lone_input eq ""} {
      set lone_input $pin
    }
  }
}
verdict [expr {$output ne "" && $joined_input ne "" && $lone_input ne ""}] \
  "antenna: west-edge pins for the check, output [lindex $output 1], inputs [lindex $joined_input 1] and [lindex $lone_input 1]"

# WIRES
proc draw_wire {net layer points} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint [expr {round($x)}] [expr {round($y)}]
  }
  $encoder end
}

proc net_violations {net report} {
  check_antennas -net [$net getName] -verbose -report_file $report
  return [ant::antenna_violation_count]
}

if {$output ne "" && $joined_input ne "" && $lone_input ne ""} {
  set metal3 [[ord::get_db_tech] findLayer Metal3]
  set wire_width [$metal3 getWidth]
  set ratio [lef_cumulative_ratio [setting HANDOFF_LEFS] Metal3]
  set pin_x [lindex $output 5]
  set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Each wire holds twice the metal area that the ratio allows on its input's gate alone.
  lassign $lone_input y name direction gate diff
  set length [expr {2.0 * $ratio * $gate / ($wire_width / double($lef_dbu)) * $lef_dbu}]
  set net [[$core_inst findITerm $name] getNet]
  if {$net eq "NULL"} {
    error "missing input: $name of u_core is on no chip net"
  }
  set detour [expr {40.0 * $lef_dbu}]
  set run [expr {$length - $detour}]
  if {$y + $run > [[$block getDieArea] yMax]} {
    set run [expr {-$run}]
  }
  draw_wire $net $metal3 [list $pin_x $y [expr {$pin_x - $detour}] $y [expr {$pin_x - $detour}] [expr {$y + $run}]]
  set count [net_violations $net $out/antenna_input.rpt]
  verdict [expr {$count > 0}] [format "antenna: %.1f um of Metal3 on input %s alone (gate %s um2, no diffusion) breaks the ratio of %s: %d violation, expected one" \
    [expr {$length / $lef_dbu}] $name $gate $ratio $count]

  # The joined net runs out of the output pin, down past the input and back up onto it.
  lassign $joined_input input_y input_name direction gate diff
  lassign $output output_y output_name direction output_gate output_diff
  set length [expr {2.0 * $ratio * $gate / ($wire_width / double($lef_dbu)) * $lef_dbu}]
  set drop [expr {$output_y - $input_y}]
  set outer [expr {$pin_x - 60.0 * $lef_dbu}]
  set inner [expr {$pin_x - 30.0 * $lef_dbu}]
  set depth [expr {max(($length - 120.0 * $lef_dbu + $drop) / 2.0, $drop + 10.0 * $lef_dbu)}]
  set length [expr {120.0 * $lef_dbu + 2 * $depth - $drop}]
  set net [odb::dbNet_create $block antenna_joined]
  set input_iterm [$core_inst findITerm $input_name]
  set output_iterm [$core_inst findITerm $output_name]
  $input_iterm disconnect
  $output_iterm disconnect
  $input_iterm connect $net
  draw_wire $net $metal3 [list $pin_x $output_y $outer $output_y $outer [expr {$output_y - $depth}] \
    $inner [expr {$output_y - $depth}] $inner $input_y $pin_x $input_y]
  set alone [net_violations $net $out/antenna_joined_alone.rpt]
  $output_iterm connect $net
  set joined [net_violations $net $out/antenna_joined.rpt]
  verdict [expr {$alone > 0 && $joined == 0}] [format "antenna: %.1f um of Metal3 on input %s (gate %s um2): %d violation without output %s, %d with its diffusion of %s um2, expected one and none" \
    [expr {$length / $lef_dbu}] $input_name $gate $alone $output_name $joined $output_diff]
}
