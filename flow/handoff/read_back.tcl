proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: '$path'"
  }
  return $path
}

set corner [setting HANDOFF_CORNER]
set out [setting HANDOFF_OUT]
file mkdir $out
set lines {}
set failed 0

proc verdict {ok text} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  lappend ::lines $line
  if {!$ok} {
    incr ::failed
  }
  puts $line
}

# VIEWS
# What a chip team reads: the kit's technology and cell LEF and Liberty, the block's abstract and
# its timing model at one corner as a late and an early view, and a netlist of its own that holds
# one instance of the block.
foreach lef [setting HANDOFF_LEFS] {
  read_lef [input_file $lef]
}
foreach library [setting HANDOFF_LIBERTY] {
  read_liberty [input_file $library]
}
read_liberty -max [input_file [setting HANDOFF_MODEL_LATE]]
read_liberty -min [input_file [setting HANDOFF_MODEL_EARLY]]
read_verilog [input_file [setting HANDOFF_CHIP]]
link_design xbr_chip

set master [[ord::get_db] findMaster xbr_top]
if {$master eq "NULL" || ![llength [get_lib_cells -quiet */xbr_top]]} {
  error "missing input: xbr_top is not in both the abstract and the timing model"
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($lef_dbu)}]
set height [expr {[$master getHeight] / double($lef_dbu)}]
lappend lines [format "abstract: %s block, %.2f x %.2f um" [$master getType] $width $height]

# CHIP FLOORPLAN
# A die with 100 um round the block, which stands at R0 with its origin on the core's corner.
set margin 100.0
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
place_inst -name u_core -origin [list $margin $margin] -orientation R0 -status FIRM
set core_inst [[ord::get_db_block] findInst u_core]
verdict [expr {[$core_inst isPlaced] && [$core_inst getMaster] eq $master}] \
  "u_core placed at R0 on a [expr {$width + 2 * $margin}] x [expr {$height + 2 * $margin}] um die"

# PINS
# Every signal pin of the abstract has a port in the timing model and the reverse, and each is
# wired to a chip port. VDD and VSS are supply pins in both.
set model_pins {}
foreach port [get_lib_pins */xbr_top/*] {
  if {![$port is_bus]} {
    lappend model_pins [get_name $port]
  }
}
set model_pins [lsort -unique $model_pins]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set missing {}
foreach name $signal_pins {
  if {$name ni $model_pins} {
    lappend missing $name
  }
}
verdict [expr {![llength $missing]}] \
  "[llength $signal_pins] signal pins in the abstract, [llength $missing] without a port in the model [lrange $missing 0 4]"
set extra {}
foreach name $model_pins {
  if {$name ni $signal_pins} {
    lappend extra $name
  }
}
verdict [expr {![llength $extra]}] \
  "[llength $model_pins] ports in the model, [llength $extra] without a signal pin in the abstract [lrange $extra 0 4]"
verdict [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins [lsort $supply_pins]"
set loose {}
foreach name $signal_pins {
  set net [get_nets -quiet -of_objects [get_pins -quiet u_core/$name]]
  if {![llength $net] || ![llength [get_ports -quiet -of_objects $net]]} {
    lappend loose $name
  }
}
verdict [expr {![llength $loose]}] "[llength $loose] pins of u_core not wired to a chip port [lrange $loose 0 4]"

# PIN PLACES
# Signal pins lie on the block's edge, except the clock root pin, which lies inside on TopMetal1
# and must be reachable from TopMetal2 along a row that is free of obstructions to one edge.
proc shapes {mterm} {
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found $box
    }
  }
  return $found
}

set inside {}
set edges {}
foreach name $signal_pins {
  if {$name eq "clk"} continue
  foreach box [shapes [$master findMTerm $name]] {
    set side ""
    if {[$box xMin] == 0} {
      set side west
    } elseif {[$box xMax] == [$master getWidth]} {
      set side east
    } elseif {[$box yMin] == 0} {
      set side south
    } elseif {[$box yMax] == [$master getHeight]} {
      set side north
    }
    if {$side eq ""} {
      lappend inside $name
    } else {
      dict incr edges "$side [[$box getTechLayer] getName]"
    }
  }
}
verdict [expr {![llength $inside]}] "[llength $inside] signal pins off the edge [lrange $inside 0 4]"
dict for {place count} $edges {
  lappend lines "  $place: $count pins"
}

set root [shapes [$master findMTerm clk]]
set root_box [lindex $root 0]
verdict [expr {[llength $root] == 1 && [[$root_box getTechLayer] getName] eq "TopMetal1"}] \
  [format "clk root pin on %s at %.2f, %.2f um" [[$root_box getTechLayer] getName] \
     [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $lef_dbu}] \
     [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $lef_dbu}]]
# A chip wire of TopMetal2's minimum width, with the layer's spacing on both sides (both from the
# technology LEF), must run from one edge onto the pin without meeting a TopMetal2 obstruction or
# supply pin. Elsewhere TopMetal2 must be closed, except in the supply pins' own bands.
source [file join [file dirname [info script]] open_area.tcl]
set covered 0
set metal2 {}
set supply_bands {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal1" && [boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [list [$root_box xMin] [$root_box yMin] [$root_box xMax] [$root_box yMax]]]} {
    incr covered
  }
  if {$layer eq "TopMetal2"} {
    lappend metal2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] eq "clk"} continue
  foreach box [shapes $mterm] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      lappend metal2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend supply_bands [list 0 [$box yMin] [$master getWidth] [$box yMax]]
    }
  }
}
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set wire_width [$top_metal2 getWidth]
set wire_spacing [$top_metal2 getSpacing]
set route [root_route [list 0 0 [$master getWidth] [$master getHeight]] \
  [expr {([$root_box xMin] + [$root_box xMax]) / 2}] [expr {([$root_box yMin] + [$root_box yMax]) / 2}] \
  $wire_width $wire_spacing $metal2]
verdict [expr {!$covered && $route ne ""}] [expr {$covered || $route eq "" \
  ? [format "clk root pin closed in: TopMetal1 over it %d times, no TopMetal2 route of %.2f um with %.2f um spacing" \
      $covered [expr {$wire_width / double($lef_dbu)}] [expr {$wire_spacing / double($lef_dbu)}]] \
  : [format "clk root pin reachable on TopMetal2 from the %s edge (row at %.2f um, %.2f um wire, %.2f um spacing)" \
      [lindex $route 0] [expr {[lindex $route 1] / double($lef_dbu)}] [expr {$wire_width / double($lef_dbu)}] \
      [expr {$wire_spacing / double($lef_dbu)}]]}]

set stray {}
foreach box [open_boxes [list 0 0 [$master getWidth] [$master getHeight]] $metal2] {
  if {$route ne "" && ![box_free $box [lindex $route 3]]} continue
  set inside_band 0
  foreach band $supply_bands {
    if {[lindex $box 1] >= [lindex $band 1] && [lindex $box 3] <= [lindex $band 3]} {
      set inside_band 1
      break
    }
  }
  if {!$inside_band} {
    lappend stray [format "%.2f,%.2f-%.2f,%.2f" {*}[lmap value $box {expr {$value / double($lef_dbu)}}]]
  }
}
verdict [expr {![llength $stray]}] "[llength $stray] TopMetal2 openings outside the root corridor and the supply bands [lrange $stray 0 2]"

# CHIP CONSTRAINTS
# The link blocks' clock is read from the hand-off's functional SDC of this corner, its link_clk
# lines as shipped, and the chip's own constraints time the link ports against it.
source [file join [file dirname [info script]] chip_timing.tcl]
set link_sdc [input_file [setting HANDOFF_LINK_SDC]]
set link_lines [link_clock_lines $link_sdc]
write_chip_sdc $link_lines [input_file [setting HANDOFF_CHIP_SDC]] $out/chip.sdc
read_sdc $out/chip.sdc
lappend lines [format "link blocks' clock from %s: source latency %.3f to %.3f ns" [file tail $link_sdc] \
  {*}[link_latency $link_lines]]

# CHIP OCV
apply_chip_ocv

sta::redirect_string_begin
report_clock_latency -include_internal_latency -clocks [get_clocks -quiet {clk pclk}] -digits 3
set latency [sta::redirect_string_end]
set file [open $out/clock_latency.rpt w]
puts -nonewline $file $latency
close $file

# PORT TIMING
# Each port is timed through the block's model alone, since the wrapper adds no cell. Inputs are
# judged at the block's pin, outputs at the chip port. The test controls are held by case analysis
# and the clocks time nothing themselves. The inputs that the design never reads and the outputs
# that it ties (HANDOFF_UNTIMED, from the top's sign-off configuration) must have no arc at all.
set untimed_ports {}
if {[info exists ::env(HANDOFF_UNTIMED)]} {
  set untimed_ports $::env(HANDOFF_UNTIMED)
}
set arcs_left_out {}
set arcs_found {}
proc figure {value} {
  if {$value eq ""} {
    return -
  }
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

set groups {
  link_inputs   {link*_rx_valid link*_rx_data* link*_tx_credit link*_tx_credit_chan*}
  link_outputs  {link*_rx_credit link*_ready link*_tx_valid link*_tx_data*}
  clock_stop    {clkstop*}
  apb_inputs    {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
  apb_outputs   {apb_rdata* apb_ready apb_slverr}
  scan_inputs   {scan_in*}
  scan_outputs  {scan_out*}
  resets        {rst_n presetn}
}
set grouped {}
set table [open $out/ports.tsv w]
puts $table "port\tgroup\tsetup_ns\thold_ns"
set paths ""
lappend lines [format "%-13s %6s %9s %9s  %s" group ports "setup" "hold" "worst port (setup, hold)"]
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    lappend lines [format "%-13s %6d" $group 0]
    continue
  }
  set worst [dict create max {} min {}]
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    lappend grouped $name
    set slacks {}
    foreach side {max min} {
      if {[get_property $port direction] eq "input"} {
        set found [find_timing_paths -path_delay $side -to [get_pins u_core/$name] -group_path_count 1]
      } else {
        set found [find_timing_paths -path_delay $side -to $port -group_path_count 1]
      }
      set slack ""
      foreach path $found {
        set value [get_property $path slack]
        if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      lappend slacks [figure $slack]
      if {$name in $untimed_ports} {
        if {$slack ne ""} {
          lappend arcs_found "$name ($side)"
        } elseif {$side eq "max"} {
          lappend arcs_left_out $name
        }
        continue
      }
      # The resets have no hold check, by their false path.
      if {$slack eq ""} {
        if {$side eq "max" || $group ne "resets"} {
          lappend untimed "$name ($side)"
        }
        continue
      }
      set current [dict get $worst $side]
      if {$current eq "" || $slack < [lindex $current 0]} {
        dict set worst $side [list $slack $name]
      }
    }
    puts $table "$name\t$group\t[join $slacks \t]"
  }
  lassign [dict get $worst max] setup setup_port
  lassign [dict get $worst min] hold hold_port
  lappend lines [format "%-13s %6d %9s %9s  %s, %s" $group [llength $ports] [figure $setup] [figure $hold] \
    [figure $setup_port] [figure $hold_port]]
  verdict [expr {![llength $untimed]}] "$group: [llength $untimed] ports without a timed path [lrange $untimed 0 3]"
  foreach {side value port} [list max $setup $setup_port min $hold $hold_port] {
    if {$port eq ""} continue
    verdict [expr {$value >= 0}] [format "%s %s %s: worst slack %.3f ns at %s" $group \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner $value $port]
    sta::redirect_string_begin
    if {[get_property [get_ports $port] direction] eq "input"} {
      report_checks -path_delay $side -to [get_pins u_core/$port] -format full_clock_expanded -digits 3
    } else {
      report_checks -path_delay $side -to [get_ports $port] -format full_clock_expanded -digits 3
    }
    append paths [sta::redirect_string_end]
  }
}
close $table
set file [open $out/paths.rpt w]
puts -nonewline $file $paths
close $file

verdict [expr {![llength $arcs_found] && [llength $arcs_left_out] == [llength $untimed_ports]}] \
  "[llength $arcs_left_out] of [llength $untimed_ports] unread or tied ports without arcs, as the design leaves them[expr {[llength $arcs_found] ? ", arcs at [lrange $arcs_found 0 3]" : ""}]"

set left {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni {clk pclk test_mode scan_en}} {
    lappend left $name
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $grouped} {
    lappend left [get_full_name $port]
  }
}
verdict [expr {![llength $left]}] "[llength $left] chip ports in no group [lrange $left 0 4]"

# MODEL AGAINST FLAT TIMING
# Every port through the model against both levels flat under the same constraints and OCV
# (flat_ports.tcl, HANDOFF_FLAT_PORTS).
set flat_ports [input_file [setting HANDOFF_FLAT_PORTS]]
write_port_slacks $out/model_ports.tsv
set status [catch {exec python3 [file join [file dirname [info script]] model_vs_flat.py] --level top \
  --corner $corner --model $out/model_ports.tsv --flat $flat_ports --out $out/model_vs_flat.txt \
  --untimed {*}$untimed_ports} comparison]
regsub {\n?child process exited abnormally$} $comparison "" comparison
foreach line [split [string trim $comparison] "\n"] {
  lappend lines $line
  if {[string match FAIL* $line]} {
    incr failed
  }
}
if {$status && ![string match *FAIL* $comparison]} {
  error "model_vs_flat.py ended without a verdict: $comparison"
}
puts $comparison

# ANTENNA DATA
# The abstract's antenna areas, as the chip's own antenna check reads them. This rewires two pins of
# u_core, so it comes after every timing check.
source [file join [file dirname [info script]] antenna_check.tcl]

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "read-back $corner: [llength [get_cells *]] instance of xbr_top in xbr_chip"
puts $summary [join $lines "\n"]
puts $summary [string trimright $latency]
close $summary
exit [expr {$failed ? 1 : 0}]
