# DESIGN
# The routed top of release 1.2 at the slow corner only.
unset -nocomplain ::env(TEST_PINS_FREE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO2_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)

set ::eco_name eco2
source [file join [file dirname [info script]] .. eco common.tcl]

hold_drawn_nets

# INCREMENTAL GLOBAL ROUTE
# Started ahead of any change, and no parasitics are extracted in this session, as in ECO 1
# (runs/top/eco1.rst).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# HOLD-OFF BY A FULL EGRESS
# The clkstop registers reset high, so synthesis mapped each onto a flop that resets low with its
# data inverted: the D net carries the inverted request, and the new request is OR(D, eg_stop).
# The ECO 1 tap of the request moves to the new net with the register, so CLKSTOP_SEEN follows the
# new request.
set devices {0 1 2 3 4 5 6 7}
foreach d $devices {
  set stop($d) [register "u_credit_aggregator.clkstop\\\[$d\\\]"]
  if {![string match {*$_DFF_PN1_} [$stop($d) getName]] || [[$stop($d) getMaster] findMTerm SET_B] ne "NULL"} {
    eco_error "[$stop($d) getName] is not a set register mapped onto a reset flop"
  }
  set tile [$block findInst "u_tile[expr {$d / 2}]"]
  if {$tile eq "NULL"} {
    eco_error "no instance u_tile[expr {$d / 2}]"
  }
  set full_source($d) [pin_net $tile "eg_stop[expr {$d % 2}]"]
}

# The full flag is tapped at the sink nearest the register, on its net or on the net
# of a buffer below it that has room for one more load, and brought over with repeaters. Antenna
# diodes count as neither sinks nor loads, and stay on the nets they guard.
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc nearest_sink {net target} {
  set best {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set room [expr {[loads $net] < 8}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      set length [distance [center $inst] $target]
      if {$room && (![llength $best] || $length < [lindex $best 1])} {
        set best [list $net $length $inst]
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {![llength $best]} {
    eco_error "no net below [$net getName] has room for a load"
  }
  return $best
}

foreach d $devices {
  set target [center $stop($d)]
  lassign [nearest_sink $full_source($d) $target] tap_net length sink
  puts "eco2: eg_stop\[$d\] tapped on [$tap_net getName] at [$sink getName], [um $length] um from [$stop($d) getName]"
  if {$length > round(100.0 * $dbu)} {
    set full($d) [repeat $tap_net [center $sink] $target eco2_full_$d]
  } else {
    lassign [center $sink] sink_x sink_y
    set tap [add_cell sg13g2_buf_1 eco2_full_tap_$d $sink_x $sink_y]
    connect $tap A $tap_net
    set full($d) [driven_by $tap X eco2_full_$d]
  }

  set request_n [pin_net $stop($d) D]
  lassign $target stop_x stop_y
  set hold_off [add_cell sg13g2_or2_1 eco2_hold_off_$d $stop_x $stop_y]
  set next_n [add_net eco2_request_n_$d]
  foreach iterm [$request_n getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    connect [$iterm getInst] [[$iterm getMTerm] getName] $next_n
  }
  connect $hold_off A $request_n
  connect $hold_off B $full($d)
  connect $hold_off X $next_n
}

# CORE RESET STATE ON PCLK
# u_core_reset_apb becomes a plain two-flop synchronizer: its first stage samples the spine's reset
# on D, where it had a constant 1, and both stages lose their asynchronous clear, which takes that
# constant. The test-mode bypass after the last stage stays.
set first [register "u_core_reset_apb.stage\\\[0\\\]"]
set last [register "u_core_reset_apb.stage\\\[1\\\]"]
set spine_reset [pin_net $first RESET_B]
set last_clear [pin_net $last RESET_B]
set constant [pin_net $first D]
set tie [[$constant getFirstOutput] getInst]
if {![string match sg13g2_tiehi* [[$tie getMaster] getName]]} {
  eco_error "[$first getName]/D is driven by [$tie getName], not a tie-high cell"
}
if {[pin_net $last D] ne [pin_net $first Q]} {
  eco_error "[$last getName]/D is not driven by [$first getName]"
}
connect $first D $spine_reset
connect $first RESET_B $constant
connect $last RESET_B $constant
puts "eco2: [$first getName] samples [$spine_reset getName], its clear and that of [$last getName] (on\
      [$last_clear getName] before) go to [$constant getName] from [$tie getName]"

global_connect

legalize_added
route_touched $::env(REPORTS_DIR)/congestion_eco2.rpt $::env(ECO2_TOUCHED)

# CELLS FOR THE PICTURE
set out [open $::env(ECO2_CELLS) w]
foreach inst [concat $::added [list $first $last]] {
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

write_db $::env(ECO2_OUT)
