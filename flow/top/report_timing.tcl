# DESIGN
# The SDC is read as sign-off reads it, with the test controls held by case analysis. Routed
# databases take the extracted parasitics (TOP_SPEF, with CORNER in its name).
unset -nocomplain ::env(TEST_PINS_FREE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_DB)
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_root_buffer] ne "NULL"}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TOP_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(TOP_SPEF)]
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(TOP_SDC)

# Path objects last only until the next search, so slacks are read at once.
proc summary {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "wns %.3f tns %.2f failing endpoints %d" $worst $total [llength $failing]]
}

# SLACK AT EACH CORNER
foreach corner $::env(CORNERS) {
  puts "CORNER $corner setup [summary $corner max]"
  puts "CORNER $corner hold  [summary $corner min]"
}

# HOLD ACROSS THE TILE BOUNDARY
# Worst hold slack of the paths that start or end at a tile pin, among endpoints within 0.5 ns.
proc at_tile {pin} {
  return [string match u_tile* [get_full_name $pin]]
}
foreach corner $::env(CORNERS) {
  set worst [dict create "spine to tile" {} "tile to spine" {}]
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.5] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[at_tile $end]} {
      set label "spine to tile"
    } elseif {[at_tile $start]} {
      set label "tile to spine"
    } else {
      continue
    }
    set slack [get_property $path slack]
    set known [dict get $worst $label]
    if {$known eq "" || $slack < [lindex $known 0]} {
      dict set worst $label [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  dict for {label known} $worst {
    if {$known eq ""} {
      puts "HOLD $corner $label: no endpoint within 0.5 ns"
    } else {
      puts [format "HOLD %s %s: worst %.3f from %s to %s" $corner $label {*}$known]
    }
  }
}

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3

# MATCHER INPUTS
# The tile's end announcement feeds the longest spine path at placement.
report_checks -path_delay max -scenes slow -from [get_pins u_tile*/end_valid*] -fields {fanout} -digits 3
