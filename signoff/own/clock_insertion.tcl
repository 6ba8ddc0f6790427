set insertion_max 5.1                      ;# ns, every corner
set insertion_min 4.6                      ;# ns, slow corner only
set skew_max 0.8                           ;# ns, with the derates

unset -nocomplain ::env(LINK_LATENCY_NS)
source [file join [file dirname [info script]] flat_design.tcl]

# SINKS
# Register clock pins include the SRAMs' A_CLK and B_CLK. Insertion is the midpoint of the early
# and late arrival, as for the sign-off latency figures, and skew takes the derated ends.
set table [open $out/sinks.tsv w]
puts $table "pin\tearly_ns\tlate_ns\tinsertion_ns"
set sinks 0
set parts {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $clocks} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set insertion [expr {($early + $late) / 2}]
  puts $table [format "%s\t%.4f\t%.4f\t%.4f" [get_full_name $pin] $early $late $insertion]
  set part [expr {[regexp {^u_tile\d+/} [get_full_name $pin]] ? "tiles" : "spine"}]
  dict lappend parts $part $insertion
  if {!$sinks || $insertion > $latest_insertion} {
    set latest_insertion $insertion
    set latest_pin [get_full_name $pin]
  }
  if {!$sinks || $insertion < $earliest_insertion} {
    set earliest_insertion $insertion
    set earliest_pin [get_full_name $pin]
  }
  if {!$sinks || $late > $late_max} {
    set late_max $late
  }
  if {!$sinks || $early < $early_min} {
    set early_min $early
  }
  incr sinks
}
close $table
if {!$sinks} {
  error "no register clock pin is reached by clk"
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins are reached by no clock, first [lrange $unclocked 0 4]"
}

# SHARED TRUNK
# Every sink shares the path from the root pin to the first net that splits, so its derate is
# common to any pair of sinks and is taken off the skew. Pairs that share more of the tree get
# less credit here than they would have, so the skew reads high rather than low.
set net [get_nets -quiet clk]
if {![llength $net]} {
  error "missing input: no net clk at the root port"
}
set common 0.0
set trunk {}
while 1 {
  set loads [get_pins -quiet -filter "direction == input" -of_objects $net]
  if {[llength $loads] != 1 || [llength [get_ports -quiet -filter "direction == output" -of_objects $net]]} break
  set cell [get_cells -of_objects [lindex $loads 0]]
  if {[get_property $cell is_hierarchical] || [get_property [lindex $loads 0] is_register_clock]} break
  set outputs [get_pins -quiet -filter "direction == output" -of_objects $cell]
  if {[llength $outputs] != 1} break
  set pin [lindex $outputs 0]
  set common [expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise],
                        [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}]
  lappend trunk [get_full_name $cell]
  set net [get_nets -of_objects $pin]
}
set skew [expr {$late_max - $early_min - $common}]

# VERDICT
set lines [list "$corner: $instances instances, [expr {[clock seconds] - $started}] s"]
lappend lines [format "sinks %d, trunk of %d cells before the first split, common derate %.3f ns" \
  $sinks [llength $trunk] $common]
foreach part {tiles spine} {
  if {[dict exists $parts $part]} {
    set values [dict get $parts $part]
    lappend lines [format "%s: %d sinks, %.3f to %.3f ns, mean %.3f ns" $part [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
lappend lines [format "%s insertion max %s: %.3f ns at %s, limit %.1f" \
  [expr {$latest_insertion <= $insertion_max ? "PASS" : "FAIL"}] $corner $latest_insertion \
  $latest_pin $insertion_max]
if {$corner eq "slow"} {
  lappend lines [format "%s insertion min %s: %.3f ns at %s, limit %.1f" \
    [expr {$earliest_insertion >= $insertion_min ? "PASS" : "FAIL"}] $corner $earliest_insertion \
    $earliest_pin $insertion_min]
}
lappend lines [format "%s skew %s: %.3f ns (late %.3f, early %.3f), limit %.1f" \
  [expr {$skew <= $skew_max ? "PASS" : "FAIL"}] $corner $skew $late_max $early_min $skew_max]

set summary [open $out/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
exit [expr {[llength [lsearch -all $lines FAIL*]] ? 1 : 0}]
