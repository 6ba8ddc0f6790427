# write_timing_model sets the design's derates aside while it measures, so the model's arcs carry
# none. A chip's STA derates the clock-to-output and combinational arcs itself, but never the setup
# and hold arcs, which hold the data path and the clock tree inside the block. Each input's checks
# therefore get what the derates cost its worst path, with the derates on and then off. The figure
# is taken from the arrival at the input's first cells on, so it does not count the arrival of the
# budget's reference pin.
proc input_check_margin {port side} {
  set worst ""
  foreach pin [boundary_pins $port] {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${side}_$edge]
      set start [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $start]} continue
      set margin [expr {$side eq "max" ? -($slack + $start) : $start - $slack}]
      if {$worst eq "" || $margin > $worst} {
        set worst $margin
      }
    }
  }
  return $worst
}

proc input_margins {} {
  set ports [all_inputs -no_clocks]
  set derated {}
  foreach port $ports {
    dict set derated [get_full_name $port] [list [input_check_margin $port max] [input_check_margin $port min]]
  }
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
  }
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    set added {}
    foreach with [dict get $derated $name] without [list [input_check_margin $port max] [input_check_margin $port min]] {
      lappend added [expr {$with eq "" || $without eq "" ? 0.0 : max(0.0, $with - $without)}]
    }
    dict set margins $name $added
  }
  return $margins
}

# The leaf pins on the far side of a port: an input's loads and an output's driver, through any
# hierarchical pin on the way. The port's net is found through its terminal, since the net inside
# a block need not carry the port's name.
proc boundary_pins {port} {
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  return [leaf_pins $net [get_property $port direction] [get_full_name $port]]
}

proc leaf_pins {net direction skip} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $skip || [get_property $pin direction] ne $direction} continue
    if {[get_property $pin is_hierarchical]} {
      set found [concat $found [leaf_pins [get_nets $name] $direction $name]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# An output's clock-to-output arc holds its latest arrival, which a chip's STA also takes as the
# earliest. The spread between the two at the driver, with the derates off, is written for a
# second arc that carries the earliest.
proc output_spread {pins edge} {
  set spread 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      set spread [expr {max($spread, $late - $early)}]
    }
  }
  return $spread
}

# One line a port for edit_model.py: the margins to add to its checks, the spread of an output's
# arrival at rise and fall, and the cell pins that set its max_transition or max_capacitance.
proc write_boundary {path margins} {
  set file [open $path w]
  puts $file "name\tdirection\tsetup_margin_ns\thold_margin_ns\trise_spread_ns\tfall_spread_ns\tcell_pins"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set added {0.0 0.0}
    if {[dict exists $margins $name]} {
      set added [dict get $margins $name]
    }
    set leaves [boundary_pins $port]
    set spreads {0.0 0.0}
    if {$direction eq "output"} {
      set spreads [list [output_spread $leaves rise] [output_spread $leaves fall]]
    }
    set pins {}
    foreach pin $leaves {
      lappend pins "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    }
    puts $file [join [list $name $direction {*}[lmap value [concat $added $spreads] {format %.5f $value}] \
                        [join [lsort -unique $pins]]] \t]
  }
  close $file
}
