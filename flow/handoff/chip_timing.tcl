# The chip's own 5% on-chip variation, on cells and nets. It applies to the arcs of a block's
# timing model as to any cell, and leaves timing checks as they are.
proc apply_chip_ocv {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# LINK CLOCK
# The link blocks' clock as the hand-off's functional SDC of the corner ships it: its link_clk
# lines, which the chip's constraints need ahead of them.
proc link_clock_lines {sdc} {
  set file [open $sdc]
  set link_lines {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^create_clock -name link_clk } $line] || [regexp {^set_clock_uncertainty .* link_clk$} $line] ||
        [regexp {^set_clock_latency .*\[get_clocks \{link_clk\}\]$} $line]} {
      lappend link_lines $line
    }
  }
  close $file
  if {![llength [lsearch -all -regexp $link_lines {^create_clock }]] || [llength [link_latency $link_lines]] != 2} {
    error "missing input: no link_clk with early and late source latency in $sdc"
  }
  return $link_lines
}

proc link_latency {link_lines} {
  set values {}
  foreach side {early late} {
    set found [lsearch -inline -regexp $link_lines "^set_clock_latency -source -$side "]
    if {[regexp {^set_clock_latency -source -\S+ ([0-9.]+) } $found -> value]} {
      lappend values $value
    }
  }
  return $values
}

# The same lines at a corner that ships no functional SDC (typ), at latency ns with 5% either
# way, as the top's functional SDC writes them.
proc typ_link_clock_lines {latency} {
  return [list "create_clock -name link_clk -period 8.5100 " \
            "set_clock_uncertainty -setup 0.2500 link_clk" "set_clock_uncertainty -hold 0.0500 link_clk" \
            [format "set_clock_latency -source -early %.4f \[get_clocks {link_clk}\]" [expr {0.95 * $latency}]] \
            [format "set_clock_latency -source -late %.4f \[get_clocks {link_clk}\]" [expr {1.05 * $latency}]]]
}

# The chip's constraints with the link blocks' clock ahead of them, in one file.
proc write_chip_sdc {link_lines chip_sdc file_name} {
  set file [open $chip_sdc]
  set text [read $file]
  close $file
  set file [open $file_name w]
  puts $file [join $link_lines "\n"]
  puts -nonewline $file $text
  close $file
}

# The chip's constraints see only the block's ports. Inside a flat block the clock crossings keep
# the exceptions of its own SDC (sdc), which the timing model was written with, so those lines are
# read from it unchanged.
proc apply_block_exceptions {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks [a-z]+\] -to \[get_clocks [a-z]+\]$} $line]} {
      eval $line
      incr found
    }
  }
  if {$found != 4} {
    error "unparsed clock crossing exceptions in $sdc: $found lines, expected 4"
  }
}

proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.4f $value]
}

proc worst_slack {objects side} {
  set worst -
  foreach object $objects {
    set value [slack_figure [get_property $object slack_$side]]
    if {$value ne "-" && ($worst eq "-" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# The worst slack of the paths through any of the objects, from one path a group. The slack
# property of a pin inside a path does not serve: through the tile's model it read up to 0.17 ns
# above the worst path that report_checks finds through the same pin, at 239 of the 2,692 tile
# pins (slow, release 1.1 build).
proc path_slack {objects side} {
  set pins {}
  set ports {}
  foreach object $objects {
    if {[string first / [get_full_name $object]] < 0} {
      lappend ports $object
    } else {
      lappend pins $object
    }
  }
  set paths {}
  if {[llength $pins]} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  }
  if {[llength $ports]} {
    set paths [concat $paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]]
  }
  set worst -
  foreach path $paths {
    set value [slack_figure [get_property $path slack]]
    if {$value ne "-" && ($worst eq "-" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Worst setup and hold slack of the paths through each signal port, one line a port.
proc write_port_slacks {path} {
  set file [open $path w]
  puts $file "name\tdirection\tsetup_ns\thold_ns"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $file [join [list [get_full_name $port] [get_property $port direction] \
                        [worst_slack $port max] [worst_slack $port min]] \t]
  }
  close $file
}

# The leaf pins that a path through a tile pin must pass just outside it (outputs) or just inside
# it (inputs), on the far side of any other tile pin that shares the net.
proc leaf_loads {net skip} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $skip || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set found [concat $found [leaf_loads [get_nets $name] $name]]
    } else {
      lappend found $pin
    }
  }
  return [concat $found [get_ports -quiet -filter "direction == output" -of_objects $net]]
}

# The same figures for every signal pin of the four tiles. With the tiles flat (flat 1) a tile pin
# is hierarchical, so its figure is read at the leaf pins that it reaches.
proc write_tile_pin_slacks {path flat} {
  set file [open $path w]
  puts $file "name\tdirection\tsetup_ns\thold_ns"
  foreach tile [get_cells -filter "ref_name == xbr_tile" *] {
    foreach pin [get_pins [get_full_name $tile]/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {/(clk|VDD|VSS)$} $name] || $direction ni {input output}} continue
      set objects $pin
      if {$flat && $direction eq "input"} {
        set objects [leaf_loads [get_nets $name] $name]
      } elseif {$flat} {
        set objects [leaf_loads [get_nets -of_objects $pin] $name]
      }
      puts $file [join [list $name $direction [path_slack $objects max] [path_slack $objects min]] \t]
    }
  }
  close $file
}
