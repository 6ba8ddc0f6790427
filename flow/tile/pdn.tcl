# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 stripes are the tile's supply pins, and the cell rails join them by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 stripes cross each SRAM's Metal4 supply pins and join the TopMetal1 stripes above. A VDD and
# a VSS stripe alternate every 20 um, so the periphery supply (47 um at the pin edge) is crossed in
# either orientation. Metal5 stays out of the core grid, because pdngen cannot stack the cell rails'
# vias to TopMetal1 through a Metal5 layer of the same grid (PDN-0179). The logic band's Metal5 straps
# and their rail stacks are drawn after it (band_straps.tcl).
define_pdn_grid -macro -name sram -cells $::env(SRAM_NAME) -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -spacing 17.6 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
