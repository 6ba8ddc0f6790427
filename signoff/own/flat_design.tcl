proc input_file {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "missing input: '$path'"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing input: $name is not set"
  }
  return $::env($name)
}

set started [clock seconds]
set corner [setting OWN_CORNER]
set out [setting OWN_OUT]
file mkdir $out

# LIBRARIES AND NETLISTS
foreach library [setting OWN_LIBERTY] {
  read_liberty [input_file $library]
}
read_verilog [input_file [setting OWN_TILE_NETLIST]]
read_verilog [input_file [setting OWN_TOP_NETLIST]]
link_design xbr_top

# OpenSTA links a cell that no library defines as an empty black box, which would drop its arcs.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  error "missing input: [llength $unlinked] cells have no Liberty view, first [lrange $unlinked 0 4]"
}

set tiles [get_cells -filter "ref_name == xbr_tile" *]
if {[llength $tiles] != 4} {
  error "missing input: the top netlist has [llength $tiles] xbr_tile instances, not 4"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "missing input: [get_full_name $tile] holds no cells, so the tile netlist was not linked into it"
  }
}

# PARASITICS
read_spef [input_file [setting OWN_TOP_SPEF]]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [input_file [setting OWN_TILE_SPEF]]
}

# Drivers of unconnected pins and of unused ports are reported as unannotated too, so only
# drivers whose net reaches another pin count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
    # An output pin without a net (the tree's dummy loads) comes back as NULL.
    if {$net eq "NULL"} {
      set net {}
    }
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "unparsed line in the annotation report: '$line'"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  error "missing input: $partial drivers are partially annotated"
}
if {[llength $bare]} {
  error "missing input: [llength $bare] loaded drivers have no parasitics, first [lrange $bare 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [input_file [setting OWN_SDC]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set instances [llength [get_cells -hierarchical *]]
puts "flat design: corner $corner, $instances instances, SDC [setting OWN_SDC]"
