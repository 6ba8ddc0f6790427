include = ["signoff/xbr_top.limits.toml", "signoff/xbr_top.power.toml", "signoff/xbr_top.common.toml"]
design = "eco/xbr_top_eco1.json"

# The patched copy of the RTL and bench is made by 'make eco1-src', its netlist by 'make eco1-synth'.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# FROZEN LAYOUT
# The release flow's routed top, before the change. Ports, pins, pin order, outline and placement
# are kept. Logic and netlist change with the function, the clock tree gains the leaf buffer and
# flops of the new register, and the routing layers change where the touched nets are routed again
# (runs/top/eco1.rst).
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional change: logic, netlist and clock tree sinks change with the new register, and its nets are routed on every layer"

# ECO GOALS
# Cells added: the trial of the stage on the release 1.1 build added 81 (runs/top/eco1.rst). Nets
# routed again: 124 nets lost their wires in that trial and the router rewrote 157, since it also
# moves neighbouring wires, so the bound is twice the touched nets.
[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 248

# CORE RESET IN THE APB DOMAIN
# In releases 1.1 and 1.2 the APB half of the bridge reads this stage's asynchronous fall as data,
# which ECO 2 mends (signoff/xbr_top_eco2.toml).
[[crossing]]
scheme = "reset"
from = ["u_spine_reset.stage"]
to = ["u_core_reset_apb.stage"]
reason = "the core's reset, asserted at once in the APB domain and released through a synchronizer on pclk, so that an access during a core reset ends with PSLVERR"
