# LINK CLOCK
# At slow and fast the link blocks' clock comes from the hand-off's functional SDC of the corner
# (HANDOFF_LINK_SDC), as the read-back takes it. Typ ships no such SDC, so the clock starts at
# the slow corner's 5.1 ns and is set again below from our own mean insertion.
source [file join [file dirname [info script]] chip_timing.tcl]
set out $::env(OWN_OUT)
file mkdir $out
set link_insertion 5.1                     ;# ns, the link blocks' clock at the slow corner
if {[info exists ::env(HANDOFF_LINK_SDC)]} {
  set link_lines [link_clock_lines $::env(HANDOFF_LINK_SDC)]
} else {
  set link_lines [typ_link_clock_lines $link_insertion]
}
write_chip_sdc $link_lines $::env(HANDOFF_CHIP_SDC) $out/flat_chip.sdc
set ::env(OWN_SDC) $out/flat_chip.sdc

# DESIGN
# Both levels flat at one corner, under the chip's own constraints and OCV, as the reference that
# the read-back holds the timing models to.
source [file join [file dirname [info script]] ../../signoff/own/flat_design.tcl]
apply_block_exceptions [input_file [setting HANDOFF_TOP_SDC]]
apply_chip_ocv

# TYPICAL LINK CLOCK
# Scaled by our mean insertion, measured with mean_clock_arrival from the sign-off's SDC
# procedures as the top's own SDC does, and written for the read-back at this corner.
if {![info exists ::env(HANDOFF_LINK_SDC)]} {
  source /opt/signoff/sdc.tcl
  set mean [mean_clock_arrival clk]
  set file [open [input_file [setting HANDOFF_SLOW_INSERTION]]]
  set slow_mean [string trim [read $file]]
  close $file
  foreach value [list $mean $slow_mean] {
    if {![string is double -strict $value] || $value <= 0} {
      error "unparsed mean insertion '$value'"
    }
  }
  set link_lines [typ_link_clock_lines [expr {$link_insertion * $mean / $slow_mean}]]
  lassign [link_latency $link_lines] early late
  set_clock_latency -source -early $early [get_clocks link_clk]
  set_clock_latency -source -late $late [get_clocks link_clk]
  set file [open $out/link_clk_$corner.sdc w]
  puts $file [join $link_lines "\n"]
  close $file
}

# PORTS AND TILE PINS
write_port_slacks $out/flat_ports.tsv
write_tile_pin_slacks $out/flat_tile_pins.tsv 1
puts [format "flat ports %s: link blocks' clock at %.3f to %.3f ns, %d s" \
  $corner {*}[link_latency $link_lines] [expr {[clock seconds] - $started}]]
