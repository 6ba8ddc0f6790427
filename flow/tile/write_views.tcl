# DESIGN
# One corner a session (TILE_CORNER). With several loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(TILE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The functional SDC with the test controls free (TEST_PINS_FREE), so that the model keeps the
# scan arcs that mode shift times at the top. The clock pin gets no driving cell, because
# write_timing_model would count that cell's delay into every arc.
set source_sdc [open $::env(TILE_SDC)]
set text [read $source_sdc]
close $source_sdc
set count [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "views: expected one set_driving_cell on \[all_inputs\] in $::env(TILE_SDC), found $count"
}
set views_sdc $::env(RESULTS_DIR)/xbr_tile_views.sdc
set sdc_file [open $views_sdc w]
puts -nonewline $sdc_file $text
close $sdc_file
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name xbr_tile_$corner $::env(RESULTS_DIR)/xbr_tile_$corner.lib

# One abstract serves the tiles in R0, MY, MX and R180, so the macro is declared symmetric in X and
# Y, which write_abstract_lef leaves out.
if {$corner eq "slow"} {
  set lef_file $::env(RESULTS_DIR)/xbr_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  if {[regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text] != 1} {
    error "views: no SIZE statement in $lef_file"
  }
  set lef [open $lef_file w]
  puts -nonewline $lef $text
  close $lef
}

# OCV MARGINS AND PIN LIMITS
# The same edits as the top's model gets, described in flow/handoff/model_margins.tcl. They change
# the view that the top's flow and sign-off time the tiles with. Last, because input_margins leaves
# the derates off.
source [file join [file dirname [info script]] ../handoff/model_margins.tcl]
set boundary $::env(RESULTS_DIR)/xbr_tile_boundary_$corner.tsv
write_boundary $boundary [input_margins]
if {[catch {exec python3 [file join [file dirname [info script]] ../handoff/edit_model.py] \
              --model $::env(RESULTS_DIR)/xbr_tile_$corner.lib --boundary $boundary \
              --liberty {*}$::env([string toupper $corner]_LIB_FILES)} result]} {
  error "views: edit_model.py failed on xbr_tile_$corner.lib: $result"
}
puts $result
