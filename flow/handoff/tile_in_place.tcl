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

# DESIGN
# The top with the four tiles through the late and early views of the tile's timing model, under
# the same chip constraints and OCV as the flat reference. The top's sign-off reads one view a
# corner (the tile's build view, from which both are split).
foreach library [setting HANDOFF_LIBERTY] {
  read_liberty [input_file $library]
}
read_liberty -max [input_file [setting HANDOFF_MODEL_LATE]]
read_liberty -min [input_file [setting HANDOFF_MODEL_EARLY]]
read_verilog [input_file [setting HANDOFF_TOP_NETLIST]]
link_design xbr_top
set tiles [get_cells -filter "ref_name == xbr_tile" *]
if {[llength $tiles] != 4 || [get_property [lindex $tiles 0] liberty_cell] eq "NULL"} {
  error "missing input: the top netlist has no four xbr_tile instances linked to the timing model"
}
read_spef [input_file [setting HANDOFF_TOP_SPEF]]

# CONSTRAINTS
# The link blocks' clock as the read-back takes it (HANDOFF_LINK_SDC), ahead of the chip's own.
source [file join [file dirname [info script]] chip_timing.tcl]
write_chip_sdc [link_clock_lines [input_file [setting HANDOFF_LINK_SDC]]] [input_file [setting HANDOFF_CHIP_SDC]] \
  $out/tile_chip.sdc
read_sdc $out/tile_chip.sdc
apply_block_exceptions [input_file [setting HANDOFF_TOP_SDC]]
apply_chip_ocv

# TILE PINS
write_tile_pin_slacks $out/model_tile_pins.tsv 0
