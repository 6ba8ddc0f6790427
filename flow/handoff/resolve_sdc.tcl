proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: '$path'"
  }
  return $path
}

proc read_number {path} {
  set file [open [input_file $path]]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value] || $value <= 0} {
    error "unparsed figure '$value' in $path"
  }
  return $value
}

# Lines of an SDC that are not plain: anything but a comment or one SDC command whose arguments are
# numbers, options, words in braces and object queries. A variable, an expression, a script or a
# second command on the line is not plain.
proc unplain_lines {path} {
  set commands {create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_driving_cell set_false_path set_fanout_load
    set_ideal_network set_input_delay set_input_transition set_load set_max_capacitance set_max_delay
    set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_sense set_timing_derate set_units set_wire_load_model}
  set queries {all_clocks all_inputs all_outputs current_design get_cells get_clocks get_lib_cells get_lib_pins
    get_nets get_pins get_ports list}
  set query "\\\[(?:[join $queries |])(?: \[^\]\[\$;\"\\\\\]*)?\\\]"
  set file [open [input_file $path]]
  set lines [split [read $file] "\n"]
  close $file
  set found {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    set full [string trim "$command$line"]
    set command ""
    if {$full eq "" || [string index $full 0] eq "#"} continue
    set words $full
    while {[regsub -all {\{[^{}]*\}} $words W words]} {}
    while {[regsub -all $query $words Q words]} {}
    if {[lindex [split $words] 0] ni $commands || [regexp {[][${};"\\]} $words]} {
      lappend found "line $first: [string range $full 0 99]"
    }
  }
  return $found
}

# DESIGN
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# LINK CLOCK
# The top's functional SDC builds the link blocks' virtual clock when LINK_LATENCY_NS is set. Its
# latency is 5.1 ns at slow and scaled by our own tree's mean insertion at other corners, from the
# flat timing files, and must be the figure that flat timing itself reported.
unset -nocomplain ::env(TEST_PINS_FREE) ::env(LINK_LATENCY_NS) ::env(LINK_OUTPUT_HOLD_NS) ::env(PORT_INPUT_HOLD_NS)
set link_latency ""
if {[info exists ::env(HANDOFF_INSERTION)]} {
  set link_insertion 5.1                   ;# ns, the link blocks' clock at the slow corner
  set link_latency [expr {$link_insertion * [read_number $::env(HANDOFF_INSERTION)] \
    / [read_number $::env(HANDOFF_SLOW_INSERTION)]}]
  set file [open [input_file $::env(HANDOFF_FLAT_SUMMARY)]]
  set summary [read $file]
  close $file
  if {![regexp {link_clk latency ([0-9.]+) ns} $summary -> reported]} {
    error "missing input: no link_clk latency in $::env(HANDOFF_FLAT_SUMMARY)"
  }
  if {[format %.3f $link_latency] ne [format %.3f $reported]} {
    puts "FAIL link_clk latency [format %.3f $link_latency] ns against [format %.3f $reported] ns in flat timing"
    exit 1
  }
  set ::env(LINK_LATENCY_NS) $link_latency
}

# CONSTRAINTS
# The committed SDC is read as sign-off reads it, with the clock tree built, so that every port
# budget is tied to the register clock pin nearest the mean arrival, and written out in plain
# commands that need no helper script. With HANDOFF_RESOLVED set, that written file must hold
# plain commands only, and read back in its place it must time the design exactly as the committed
# one did.
set ::clock_tree_built 1
set figures_file $::env(HANDOFF_FIGURES)
proc label {path} {
  return [file tail [file dirname $path]]/[file tail $path]
}
if {[info exists ::env(HANDOFF_RESOLVED)]} {
  set unplain [unplain_lines $::env(HANDOFF_RESOLVED)]
  if {[llength $unplain]} {
    puts "FAIL [label $::env(HANDOFF_RESOLVED)]: [llength $unplain] lines not plain SDC, [lindex $unplain 0]"
    exit 1
  }
  unset -nocomplain ::env(LINK_LATENCY_NS)
  read_sdc $::env(HANDOFF_RESOLVED)
} else {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
}

# FIGURES
set figures [format "setup %.4f hold %.4f setup_tns %.4f hold_tns %.4f" [worst_slack -max] [worst_slack -min] \
  [total_negative_slack -max] [total_negative_slack -min]]
# The link clock's latencies are taken from the plain file itself, written or read.
if {$link_latency ne ""} {
  set plain [expr {[info exists ::env(HANDOFF_RESOLVED)] ? $::env(HANDOFF_RESOLVED) : $::env(HANDOFF_OUT)}]
  set file [open $plain]
  set text [read $file]
  close $file
  foreach side {early late} {
    if {![llength [get_clocks -quiet link_clk]] ||
        ![regexp "\nset_clock_latency -source -$side (\\S+) \\\[get_clocks \\{link_clk\\}\\\]" $text -> value]} {
      puts "FAIL [label $plain]: no $side source latency of link_clk"
      exit 1
    }
    append figures " link_clk_$side $value"
  }
}
puts "[label $::env(HANDOFF_OUT)]: $figures"
if {[info exists ::env(HANDOFF_RESOLVED)]} {
  set file [open $figures_file]
  set committed [string trim [read $file]]
  close $file
  if {$figures ne $committed} {
    puts "FAIL [label $::env(HANDOFF_RESOLVED)] read back: $figures, committed SDC: $committed"
    exit 1
  }
  puts "PASS [label $::env(HANDOFF_RESOLVED)] read back, plain commands: $figures"
} else {
  set file [open $figures_file w]
  puts $file $figures
  close $file
}
