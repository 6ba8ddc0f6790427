set share_max 10.0                         ;# percent of cell area, below

# Cell area leaves out fill, decap, tap cells and macros, as the placement figures do.
proc level_area {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: '$path'"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold 0.0
  set count 0
  set tree_cells 0
  set tiles 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "xbr_tile"} {
      incr tiles
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    # Hold repair names its buffers hold<N>. Delay cells count wherever they stand in data paths
    # (SRAM inputs and short boundary nets). Those that drive a clock net are the tree's own delay
    # (the trunk and branch balancing), so they are left out.
    if {![regexp {^hold\d+$} [$inst getName]] && ![string match *dlygate* [$master getName]]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      incr tree_cells
    } else {
      set hold [expr {$hold + $cell_area}]
      incr count
    }
  }
  if {$area == 0} {
    error "missing input: '$path' has no standard cells"
  }
  return [list $area $hold $count $tiles [$block getName] $tree_cells]
}

lassign [level_area $::env(OWN_TILE_DB)] tile_area tile_hold tile_count - tile_name tile_tree
lassign [level_area $::env(OWN_TOP_DB)] top_area top_hold top_count copies top_name top_tree
if {$tile_name ne "xbr_tile" || $top_name ne "xbr_top"} {
  error "missing input: the databases hold $tile_name and $top_name, not xbr_tile and xbr_top"
}
if {$copies != 4} {
  error "missing input: the top database places $copies xbr_tile instances, not 4"
}

# VERDICT
set rows [list \
  [list xbr_tile $tile_count $tile_hold $tile_area $tile_tree] \
  [list xbr_top $top_count $top_hold $top_area $top_tree] \
  [list flat [expr {$copies * $tile_count + $top_count}] [expr {$copies * $tile_hold + $top_hold}] \
     [expr {$copies * $tile_area + $top_area}] [expr {$copies * $tile_tree + $top_tree}]]]
set failed 0
foreach row $rows {
  lassign $row level count hold area tree
  set share [expr {100.0 * $hold / $area}]
  set verdict [expr {$share < $share_max ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s hold buffers %s: %d cells, %.0f of %.0f um2, %.2f%%, limit under %.0f%% (%d delay cells in the clock tree left out)" \
    $verdict $level $count $hold $area $share $share_max $tree]
}
exit [expr {$failed ? 1 : 0}]
