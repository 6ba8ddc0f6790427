include = ["signoff/xbr_top.limits.toml", "signoff/xbr_top.power.toml", "signoff/xbr_top.common.toml"]
design = "eco/xbr_top_eco1.json"

# The patched copy of the RTL and bench is made by 'make eco1-src', its netlist by 'make eco1-synth'.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# FROZEN LAYOUT
# The release flow's routed top, before the change.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional change adds registers, gates and buffers, so logic, netlist and clock tree sinks change, and the whole top is routed again"

# ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
