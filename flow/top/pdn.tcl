source $::env(TOP_FLOORPLAN_DATA)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND STRIPS
# TopMetal1 runs only where there are top-level rows, since the tiles own that layer. Its pitch
# comes from the floorplan, which puts one pair in each port buffer strip. TopMetal2 crosses the
# whole die.
define_pdn_grid -name top_grid -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $::top_strap_width -spacing $::top_strap_spacing \
  -pitch $::top_strap_pitch -offset $::top_strap_offset
# The chip feeds the TopMetal2 straps at the die edge only, so their width is set by the drop along
# them (Specification, Budgets).
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 9.7
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# TILES
# The tiles bring their supply pins up on TopMetal1, and only the TopMetal2 straps above join them.
define_pdn_grid -name tile_grid -macro -cells xbr_tile -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {TopMetal1 TopMetal2}
