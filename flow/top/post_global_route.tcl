# LEFTOVER WIRES
# Antenna repair takes the design as detail-routed and leaves its estimated wires on every net that
# it checked. The detailed router would start from those and stop on pins without access points
# (DRT-1231), so they go, and routing starts from the guides. The drawn clock nets, the root net
# among them, are special and keep their wires.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "leftover wires: removed from $removed nets"

# DRIVERS OVER THE CAPACITANCE MARGIN
# repair_design runs before antenna repair, which adds diodes and moves wires to other layers and
# around the diodes, so a net can leave the flow's capacitance margin (CAP_MARGIN) afterwards. In
# the folded-trunk trial (runs/top/clock_wiring.rst) a buf_1 spine driver read 236 fF on global
# routes after antenna repair, against the 150 fF that the margin leaves of its 300 fF limit, and
# 316 fF at sign-off. Each standard-cell driver past the margin, at any corner, now takes the next
# drive strength of its cell, in rounds until none is left. Only cells are resized: a new buffer
# would add a load to nets that antenna repair took past the fanout limit, and splitting them all
# was tried and did not finish routing. Tile outputs are the tile's drivers and stay as they are.
proc capacitance_over_margin {margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 1000000 -verbose -digits 4
  set text [sta::redirect_string_end]
  set over {}
  set read 0
  foreach {- pin limit load} [regexp -all -inline \
      {Pin (\S+) \S \(corner \S+\)\nmax capacitance\s+([-0-9.e]+)\ncapacitance\s+([-0-9.e]+)\n} $text] {
    incr read
    if {$load > (1.0 - $margin / 100.0) * $limit} {
      lappend over $pin $limit $load
    }
  }
  set blocks [regexp -all {\nPin \S+ } $text]
  if {$read != $blocks} {
    error "capacitance margin: parsed $read of $blocks pins in report_check_types"
  }
  return $over
}

proc next_drive {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" [$candidate getName] -> other] && $other > $size
          && ($best eq "NULL" || $other < $best_size)} {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

estimate_parasitics -global_routing
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set over [capacitance_over_margin $::env(CAP_MARGIN)]
  set changes {}
  foreach {pin limit load} $over {
    set inst_name [file dirname $pin]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set bigger [next_drive $master]
    if {$bigger eq "NULL"} {
      puts "capacitance margin: $pin [$master getName] $load of $limit pF, no larger drive"
      continue
    }
    lappend changes $inst $bigger "$pin [$master getName] -> [$bigger getName], $load of $limit pF"
  }
  puts "capacitance margin: round $round, [expr {[llength $over] / 3}] pins past ${::env(CAP_MARGIN)}%, [expr {[llength $changes] / 3}] drivers to resize"
  if {![llength $changes]} break
  global_route -start_incremental
  foreach {inst bigger text} $changes {
    replace_cell [$inst getName] [$bigger getName]
    puts "capacitance margin: $text"
    incr resized
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "capacitance margin: $resized drivers resized"
