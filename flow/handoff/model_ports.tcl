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

set out [setting HANDOFF_OUT]
file mkdir $out

# DESIGN
# The chip of the read-back with the top's timing model alone, for the first pass of calibration:
# the same constraints and OCV, without the abstract, whose checks come in the second pass.
foreach library [setting HANDOFF_LIBERTY] {
  read_liberty [input_file $library]
}
read_liberty -max [input_file [setting HANDOFF_MODEL_LATE]]
read_liberty -min [input_file [setting HANDOFF_MODEL_EARLY]]
read_verilog [input_file [setting HANDOFF_CHIP]]
link_design xbr_chip

# CONSTRAINTS
source [file join [file dirname [info script]] chip_timing.tcl]
write_chip_sdc [link_clock_lines [input_file [setting HANDOFF_LINK_SDC]]] [input_file [setting HANDOFF_CHIP_SDC]] \
  $out/chip.sdc
read_sdc $out/chip.sdc
apply_chip_ocv

# PORTS
write_port_slacks $out/model_ports.tsv
