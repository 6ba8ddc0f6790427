set mode $::env(OWN_MODE)
set link_insertion 5.1                     ;# ns, the link blocks' clock at the slow corner

# The functional SDC builds the virtual link_clk only when LINK_LATENCY_NS is set. Our own mean
# insertion can be measured only once that SDC is read, so the value given here is the slow
# corner's, and the fast session scales it below.
if {$mode eq "func"} {
  set ::env(LINK_LATENCY_NS) $link_insertion
} else {
  unset -nocomplain ::env(LINK_LATENCY_NS)
}
source [file join [file dirname [info script]] flat_design.tcl]

# LINK CLOCK
if {$mode eq "func"} {
  if {![llength [get_clocks -quiet link_clk]]} {
    error "missing input: the SDC made no link_clk with LINK_LATENCY_NS set"
  }
  set mean [mean_clock_arrival clk]
  set file [open $out/mean_insertion_ns w]
  puts $file $mean
  close $file
  if {$corner eq "slow"} {
    set latency $link_insertion
  } else {
    set file [open [input_file [setting OWN_SLOW_INSERTION]]]
    set slow_mean [string trim [read $file]]
    close $file
    if {![string is double -strict $slow_mean] || $slow_mean <= 0} {
      error "unparsed slow mean insertion '$slow_mean'"
    }
    set latency [expr {$link_insertion * $mean / $slow_mean}]
  }
  set link_early 0.95
  set link_late 1.05
  set_clock_latency -source -early [expr {$link_early * $latency}] [get_clocks link_clk]
  set_clock_latency -source -late [expr {$link_late * $latency}] [get_clocks link_clk]
  puts [format "link_clk latency %.3f ns, our mean insertion %.3f ns" $latency $mean]
}

# SECTIONS
# Setup and hold cover every path. The hold paths are also split by where they start and end, so
# that a failing port does not hide the hold between registers, the tile boundary included. Port
# hold covers every port that the link sections leave out. A section may join several path sets.
set link_inputs [get_ports -quiet -filter "direction == input" link*]
set link_outputs [get_ports -quiet -filter "direction == output" link*]
if {$mode eq "func" && (![llength $link_inputs] || ![llength $link_outputs])} {
  error "missing input: the top netlist has no link ports"
}
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode ne "func" || $port ni $link_inputs} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {$mode ne "func" || $port ni $link_outputs} {
    lappend other_outputs $port
  }
}
set registers [all_registers]
set sections [list \
  setup {{-path_delay max}} \
  hold {{-path_delay min}} \
  register_hold [list [list -path_delay min -from $registers -to $registers]]]
if {$mode eq "func"} {
  lappend sections link_output_hold [list [list -path_delay min -to $link_outputs]]
  lappend sections link_input_hold [list [list -path_delay min -from $link_inputs]]
}
set port_sets {}
if {[llength $other_inputs]} {
  lappend port_sets [list -path_delay min -from $other_inputs]
}
if {[llength $other_outputs]} {
  lappend port_sets [list -path_delay min -to $other_outputs]
}
if {[llength $port_sets]} {
  lappend sections port_hold $port_sets
}

proc end_name {object clock} {
  set name [get_full_name $object]
  if {$clock ne "" && $clock ne "NULL"} {
    append name " ([get_name $clock])"
  }
  return $name
}

# REPORTS
# Each section is written as a full report and judged by its worst path. A section without a path
# has not been checked, so it fails like a missing input. Failing endpoints and TNS count each
# endpoint once, at its worst slack. The worst paths list each path once for the four tile copies.
set verdicts {}
set figures {}
set worst_paths {}
set failed 0
foreach {section path_sets} $sections {
  set text ""
  set candidates {}
  set failing {}
  foreach options $path_sets {
    sta::redirect_string_begin
    report_checks {*}$options -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    append text [sta::redirect_string_end]
    # A path found here is freed by the next search, so it is read at once.
    foreach path [find_timing_paths {*}$options -sort_by_slack -group_path_count 12 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      set start [end_name [get_property $path startpoint] [get_property $path startpoint_clock]]
      set end [end_name [get_property $path endpoint] [get_property $path endpoint_clock]]
      lappend candidates [list $slack $start $end]
    }
    foreach path [find_timing_paths {*}$options -group_path_count 1000000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max 0.0] {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      if {$slack < 0 && (![dict exists $failing $end] || $slack < [dict get $failing $end])} {
        dict set failing $end $slack
      }
    }
  }
  set file [open $out/$section.rpt w]
  puts -nonewline $file $text
  close $file
  set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]

  set worst ""
  set listed {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate slack start end
    set copy [regsub {^u_tile\d+/} $end {u_tile*/}]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$copy in $listed || [llength $listed] == 3} continue
    lappend listed $copy
    lappend worst_paths [format "%-17s %8.3f  %s -> %s" $section $slack $start $end]
  }

  if {$worst eq "" || ![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]} {
    set line "FAIL $section $mode $corner: no path"
    lappend figures [format "%-17s %8s %9s %6s" $section - - -]
  } else {
    set line [format "%s %s %s %s: worst slack %.3f ns" [expr {$worst < 0 ? "FAIL" : "PASS"}] $section $mode \
      $corner $worst]
    lappend figures [format "%-17s %8.3f %9.3f %6d" $section $worst $tns [dict size $failing]]
  }
  if {[string match FAIL* $line]} {
    incr failed
  }
  lappend verdicts $line
  puts $line
}

# SLEW, CAPACITANCE AND FANOUT
# Either level's limits file may set max_slew_ns and max_fanout. The tighter value is put on the
# whole flat design, and each pin's own Liberty limit still binds where it is tighter.
set limit_files {}
foreach path [setting OWN_LIMITS] {
  lappend limit_files [input_file $path]
}
set limit_lines [exec python3 -c {
import sys
import tomllib
for path in sys.argv[1:]:
    with open(path, "rb") as file:
        timing = tomllib.load(file).get("timing", {})
    print(timing.get("max_slew_ns", "-"), timing.get("max_fanout", "-"))
} {*}$limit_files]
set slew_limit ""
set fanout_limit ""
foreach line [split $limit_lines "\n"] {
  lassign $line slew fanout
  if {$slew ne "-" && ($slew_limit eq "" || $slew < $slew_limit)} {
    set slew_limit $slew
  }
  if {$fanout ne "-" && ($fanout_limit eq "" || $fanout < $fanout_limit)} {
    set fanout_limit $fanout
  }
}
if {$slew_limit ne ""} {
  set_max_transition $slew_limit [current_design]
}
if {$fanout_limit ne ""} {
  set_max_fanout $fanout_limit [current_design]
}

# An antenna diode loads its net like any input, but it is no fanout. OpenSTA counts it, so the
# diodes on each driver's net are taken off that driver's count below.
set diode_loads {}
foreach diode [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_antenna*"] {
  foreach pin [get_pins -of_objects $diode] {
    foreach driver [get_fanin -to $pin -pin_levels 1 -flat -trace_arcs all] {
      if {[get_full_name $driver] ne [get_full_name $pin]} {
        dict incr diode_loads [get_full_name $driver]
      }
    }
  }
}

proc limit_rows {check options} {
  sta::redirect_string_begin
  report_check_types -$check {*}$options -no_line_splits -digits 3
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max \w+$|^Pin\s+Limit\s|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]*\s*\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      error "unparsed line in the $check report: '$line'"
    }
    lappend rows [list $pin $limit $value]
  }
  return [list $text $rows]
}

set electrical ""
foreach {check unit} {max_slew " ns" max_capacitance " pF" max_fanout ""} {
  if {$check eq "max_fanout"} {
    lassign [limit_rows $check {-max_count 1000000}] text listed
    set diodes 0
    set rows {}
    set over {}
    foreach row $listed {
      lassign $row pin limit value
      if {[dict exists $diode_loads $pin]} {
        set value [expr {$value - [dict get $diode_loads $pin]}]
        incr diodes [dict get $diode_loads $pin]
      }
      lappend rows [list $pin $limit $value]
      if {$value > $limit} {
        lappend over [list $pin $limit $value]
      }
    }
    set note ", $diodes antenna diode loads aside"
    append electrical "max fanout, antenna diodes aside\n\n"
    foreach row [lsort -real -decreasing -index 2 $over] {
      append electrical [format "%-60s %6s %6s\n" {*}$row]
    }
  } else {
    lassign [limit_rows $check {-violators}] text over
    append electrical $text
    lassign [limit_rows $check {-max_count 1}] text rows
    append electrical $text
    set note ""
  }
  append electrical "\n"

  set worst ""
  foreach row $rows {
    lassign $row pin limit value
    if {$worst eq "" || $limit - $value < [lindex $worst 0]} {
      set worst [list [expr {$limit - $value}] $pin $limit $value]
    }
  }
  if {$worst eq ""} {
    set line "FAIL $check $mode $corner: no pin with a limit"
  } else {
    lassign $worst slack pin limit value
    set line [format "%s %s %s %s: %d pins over, worst %s of %s%s at %s%s" \
      [expr {[llength $over] ? "FAIL" : "PASS"}] $check $mode $corner [llength $over] $value $limit $unit $pin $note]
  }
  if {[string match FAIL* $line]} {
    incr failed
  }
  lappend verdicts $line
  puts $line
}
set file [open $out/electrical.rpt w]
puts -nonewline $file $electrical
close $file

# INTERFACES
# Worst setup and hold slack across each interface, for the budget table of the integration
# notes. These figures judge nothing, since the sections above cover every path. An empty object
# list would lift the restriction, so a path set with one is left out, and a group without any
# path set is printed as absent.
set apb_names {}
if {[llength [get_clocks -quiet pclk]]} {
  foreach register [all_registers -clock pclk] {
    dict set apb_names [get_full_name $register] 1
  }
}
set tile_registers {}
set spine_registers {}
set core_registers {}
set apb_registers {}
set spine_core_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  set in_tile [regexp {^u_tile\d+/} $name]
  set in_apb [dict exists $apb_names $name]
  if {$in_tile} {
    lappend tile_registers $register
  } else {
    lappend spine_registers $register
  }
  if {$in_apb} {
    lappend apb_registers $register
  } else {
    lappend core_registers $register
  }
  if {!$in_tile && !$in_apb} {
    lappend spine_core_registers $register
  }
}
set clock_stop [get_ports -quiet clkstop*]
set apb_inputs [get_ports -quiet -filter "direction == input" apb_*]
set apb_outputs [get_ports -quiet -filter "direction == output" apb_*]
set test_inputs [get_ports -quiet {test_mode scan_en scan_in*}]
set test_outputs [get_ports -quiet scan_out*]
set reset_inputs [get_ports -quiet {rst_n presetn}]
set all_link_inputs [get_ports -quiet -filter "direction == input" link*]
set all_link_outputs [get_ports -quiet -filter "direction == output" link*]

set interfaces [list \
  link_inputs    [list [list -from $all_link_inputs]] \
  link_outputs   [list [list -to $all_link_outputs]] \
  tile_to_spine  [list [list -from $tile_registers -to $spine_registers]] \
  spine_to_tile  [list [list -from $spine_registers -to $tile_registers]] \
  inside_tile    [list [list -from $tile_registers -to $tile_registers]] \
  inside_spine   [list [list -from $spine_core_registers -to $spine_core_registers]] \
  clock_stop     [list [list -to $clock_stop]] \
  apb_ports      [list [list -from $apb_inputs] [list -to $apb_outputs]] \
  apb_domain     [list [list -from $apb_registers -to $apb_registers]] \
  clock_crossing [list [list -from $core_registers -to $apb_registers] [list -from $apb_registers -to $core_registers]] \
  test_ports     [list [list -from $test_inputs] [list -to $test_outputs]] \
  resets         [list [list -from $reset_inputs]]]

set interface_lines {}
set interface_paths ""
foreach {interface path_sets} $interfaces {
  set results {}
  foreach delay {max min} {
    set worst ""
    set checked 0
    foreach options $path_sets {
      set empty 0
      foreach {option objects} $options {
        if {![llength $objects]} {
          set empty 1
        }
      }
      if {$empty} continue
      set checked 1
      foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [end_name [get_property $path startpoint] [get_property $path startpoint_clock]] \
                       [end_name [get_property $path endpoint] [get_property $path endpoint_clock]] $options]
        }
      }
    }
    if {!$checked} {
      lappend results absent -
    } elseif {$worst eq ""} {
      lappend results "no path" -
    } else {
      lassign $worst slack start end options
      lappend results [format %.3f $slack] "$start -> $end"
      sta::redirect_string_begin
      report_checks {*}$options -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3
      append interface_paths [sta::redirect_string_end]
    }
  }
  lassign $results setup setup_path hold hold_path
  lappend interface_lines [format "%-17s %9s %9s  %s | %s" $interface $setup $hold $setup_path $hold_path]
}
set file [open $out/interfaces.rpt w]
puts -nonewline $file $interface_paths
close $file

# LINK WINDOW
# Each link group's worst slack is linear in the link blocks' insertion. Output setup and input
# hold gain with it at the early factor, and input setup and output hold lose at the late factor,
# so the four slacks bound the range over which every link port passes. Both ends of the range
# are timed again to confirm it.
set link_range {0.43 0.50}                 ;# of the slow insertion, where the link tree may land at fast

proc link_slacks {inputs outputs} {
  set slacks {}
  foreach {group delay side} {input_setup max -from input_hold min -from output_setup max -to output_hold min -to} {
    set ports [expr {$side eq "-from" ? $inputs : $outputs}]
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
      set clock [get_property $path [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
      if {$clock eq "" || $clock eq "NULL" || [get_name $clock] ne "link_clk"} {
        error "a $group path of the link ports is not timed against link_clk"
      }
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $group path at the link ports"
    }
    dict set slacks $group $worst
  }
  return $slacks
}

set window_lines {}
if {$mode eq "func"} {
  set slacks [link_slacks $link_inputs $link_outputs]
  set bounds [dict create \
    input_setup [expr {$latency + [dict get $slacks input_setup] / $link_late}] \
    input_hold [expr {$latency - [dict get $slacks input_hold] / $link_early}] \
    output_setup [expr {$latency - [dict get $slacks output_setup] / $link_early}] \
    output_hold [expr {$latency + [dict get $slacks output_hold] / $link_late}]]
  set lower [expr {max([dict get $bounds input_hold], [dict get $bounds output_setup])}]
  set upper [expr {min([dict get $bounds input_setup], [dict get $bounds output_hold])}]
  lappend window_lines [format "%-17s %9s  %s" "link group" "slack" "link insertion (ns)"]
  foreach {group bound} {input_setup "at most" input_hold "at least" output_setup "at least" output_hold "at most"} {
    lappend window_lines [format "%-17s %9.3f  %s %.3f" $group [dict get $slacks $group] $bound \
      [dict get $bounds $group]]
  }

  set checked ""
  if {$lower <= $upper} {
    foreach edge [list $lower $upper] {
      set_clock_latency -source -early [expr {$link_early * $edge}] [get_clocks link_clk]
      set_clock_latency -source -late [expr {$link_late * $edge}] [get_clocks link_clk]
      set edge_worst [tcl::mathfunc::min {*}[dict values [link_slacks $link_inputs $link_outputs]]]
      if {abs($edge_worst) > 0.002} {
        append checked [format ", worst slack %.3f ns at %.3f ns" $edge_worst $edge]
      }
    }
    set_clock_latency -source -early [expr {$link_early * $latency}] [get_clocks link_clk]
    set_clock_latency -source -late [expr {$link_late * $latency}] [get_clocks link_clk]
  }
  lappend window_lines [format "link_window %s: %.3f to %.3f ns (%.2f to %.2f of slow %.1f ns)" $corner $lower \
    $upper [expr {$lower / $link_insertion}] [expr {$upper / $link_insertion}] $link_insertion]

  if {$corner eq "slow"} {
    set need_lower $link_insertion
    set need_upper $link_insertion
    set need [format "%.3f ns" $link_insertion]
  } else {
    set need_lower [expr {[lindex $link_range 0] * $link_insertion}]
    set need_upper [expr {[lindex $link_range 1] * $link_insertion}]
    set need [format "%.3f to %.3f ns" $need_lower $need_upper]
  }
  set covered [expr {$lower <= $need_lower && $upper >= $need_upper && $checked eq ""}]
  set line [format "%s link_window %s %s: %.3f to %.3f ns %s %s" [expr {$covered ? "PASS" : "FAIL"}] \
    $mode $corner $lower $upper [expr {$covered ? "covers" : "does not cover"}] $need]
  if {$checked ne ""} {
    append line ", not linear at its ends" $checked
  }
  if {!$covered} {
    incr failed
  }
  lappend verdicts $line
  puts $line
}

# SUMMARY
set heading "$corner $mode: $instances instances, [expr {[clock seconds] - $started}] s"
if {$mode eq "func"} {
  append heading [format ", link_clk latency %.3f ns against our mean insertion %.3f ns" $latency $mean]
}
set summary [open $out/summary.txt w]
puts $summary $heading
puts $summary [join $verdicts "\n"]
puts $summary [format "%-17s %8s %9s  %s" section "WNS (ns)" "TNS (ns)" "failing endpoints"]
puts $summary [join $figures "\n"]
puts $summary [format "%-17s %8s  %s" "worst paths" "slack" "startpoint -> endpoint"]
puts $summary [join $worst_paths "\n"]
if {[llength $window_lines]} {
  puts $summary [join $window_lines "\n"]
}
puts $summary [format "%-17s %9s %9s  %s" interface "setup" "hold" "worst setup path | worst hold path"]
puts $summary [join $interface_lines "\n"]
close $summary
exit [expr {$failed ? 1 : 0}]
