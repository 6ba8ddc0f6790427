set spread_max 0.060                       ;# ns between the four taps

unset -nocomplain ::env(LINK_LATENCY_NS)
source [file join [file dirname [info script]] flat_design.tcl]

# TAPS
# A hierarchical pin has no timing node in the flat netlist, so each tap is read at the loads of
# the tile's clk net, which are the same cells in every copy. Arrivals are nominal (the midpoint
# of early and late).
set arrivals {}
foreach tile $tiles {
  set prefix "[get_full_name $tile]/"
  set net [get_nets -quiet ${prefix}clk]
  if {![llength $net]} {
    error "missing input: no net ${prefix}clk"
  }
  set loads {}
  foreach pin [get_pins -quiet -filter "direction == input" -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical] || [string first $prefix $name] != 0} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no clock arrival at $name"
    }
    dict set loads [string range $name [string length $prefix] end] [expr {($early + $late) / 2}]
  }
  if {![dict size $loads]} {
    error "missing input: ${prefix}clk reaches no cell inside the tile"
  }
  dict set arrivals [get_full_name $tile] $loads
}

# SPREAD
set names [lsort [dict keys [lindex [dict values $arrivals] 0]]]
set spread 0.0
set report [open $out/taps.tsv w]
puts $report "load\t[join [dict keys $arrivals] \t]\tspread_ns"
dict for {tile loads} $arrivals {
  if {[lsort [dict keys $loads]] ne $names} {
    error "the clk loads of $tile differ from those of the other tiles"
  }
}
foreach name $names {
  set values {}
  dict for {tile loads} $arrivals {
    lappend values [dict get $loads $name]
  }
  set difference [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set spread [expr {max($spread, $difference)}]
  puts $report [format "%s\t%s\t%.4f" $name [join [lmap value $values {format %.4f $value}] \t] $difference]
}
close $report

set line [format "%s tap spread %s: %.1f ps over %d tiles, %d loads each, limit %.0f ps" \
  [expr {$spread <= $spread_max ? "PASS" : "FAIL"}] $corner [expr {1000 * $spread}] \
  [dict size $arrivals] [llength $names] [expr {1000 * $spread_max}]]
set summary [open $out/summary.txt w]
puts $summary "$corner: $instances instances, [expr {[clock seconds] - $started}] s"
puts $summary $line
close $summary
puts $line
exit [expr {[string match PASS* $line] ? 0 : 1}]
