# CONSTRAINTS
# The functional SDC with the test controls free, so that the model keeps the scan arcs that mode
# shift times at the chip. The clock pins get no driving cell, because write_timing_model would
# count that cell's delay into every arc.
set corner $::env(HANDOFF_CORNER)
set source_sdc [open $::env(HANDOFF_TOP_SDC)]
set text [read $source_sdc]
close $source_sdc
set count [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "model: expected one set_driving_cell on \[all_inputs\] in $::env(HANDOFF_TOP_SDC), found $count"
}
set model_sdc $::env(HANDOFF_SCRATCH)/xbr_top_model_$corner.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $text
close $sdc_file
set ::env(OWN_SDC) $model_sdc
set ::env(TEST_PINS_FREE) 1
unset -nocomplain ::env(LINK_LATENCY_NS) ::env(LINK_OUTPUT_HOLD_NS) ::env(PORT_INPUT_HOLD_NS)

# DESIGN
# Both levels flat, one corner a session, each tile copy with its own netlist and parasitics. A
# model written over the tile's Liberty views takes one view for all four copies, and its clock
# tree arcs leave out the tiles' own trees (at fast the latest read 1.508 ns against 1.941 ns for
# the earliest register). With several corners loaded, every arc would take the slow corner's
# clock-to-output, which hides hold misses at the chip.
source [file join [file dirname [info script]] ../../signoff/own/flat_design.tcl]
set_clock_latency -source 0 [all_clocks]

# MODEL
set model_file $::env(HANDOFF_OUT)/xbr_top_$corner.lib
write_timing_model -library_name xbr_top_$corner $model_file

# SUPPLY PINS
# The netlist has no supply ports, so the model gets VDD and VSS as supply pins, matching the
# abstract's, at the corner's voltage.
set model [open $model_file]
set text [read $model]
close $model
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
  error "model: no nom_voltage in $model_file"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set pins "    pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
append pins "    pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n"
set count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supplies" text]
incr count [regsub {(\n    is_macro_cell : true;\n)} $text "\\1$pins" text]
if {$count != 2} {
  error "model: expected nom_voltage and is_macro_cell in $model_file, changed $count"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model

# OCV MARGINS AND PIN LIMITS
# Last, because input_margins leaves the derates off.
source [file join [file dirname [info script]] model_margins.tcl]
set boundary $::env(HANDOFF_SCRATCH)/xbr_top_boundary_$corner.tsv
write_boundary $boundary [input_margins]
if {[catch {exec python3 [file join [file dirname [info script]] edit_model.py] --model $model_file \
              --boundary $boundary --liberty {*}$::env(OWN_LIBERTY)} result]} {
  error "model: edit_model.py failed on $model_file: $result"
}
puts $result
