# TIE CELL SHARING
# Synthesis ties the reset pin of every flop without a reset, and the floorplan gives each such pin
# a tie cell of its own (about 3,900). Once the cells are placed, the tie cells in each 40 um square
# hand their loads to one of them until it drives eight pins, the kit's fanout limit, and the
# emptied ones go.
#
# A tie cell that drives an SRAM pin is never shared. Each SRAM input has up to 16 um2 of Metal2
# inside the macro, which the flow's antenna check does not count, and a shared tie net strapped
# on Metal2 along the pin edge adds the Metal2 of the pins beside it to one gate in the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {int(40.0 * $dbu)}]
set fanout_limit 8

set ties {}
set macro_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set macro_load 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] isBlock]} {
          set macro_load 1
        }
      }
    }
  }
  if {$macro_load} {
    incr macro_ties
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend ties [list $master [expr {$x / $square}] [expr {$y / $square}]] $inst
}

set removed 0
dict for {key insts} $ties {
  set keeper_net ""
  foreach inst $insts {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$keeper_net ne "" && [llength [$net getBTerms]] == 0
        && $keeper_load + [llength $loads] <= $fanout_limit} {
      foreach load $loads {
        $load disconnect
        $load connect $keeper_net
      }
      incr keeper_load [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    } else {
      set keeper_net $net
      set keeper_load [llength $loads]
    }
  }
}
puts "ties: $removed tie cells merged into their neighbours, $macro_ties kept alone on SRAM pins"
