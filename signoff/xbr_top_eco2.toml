include = ["signoff/xbr_top.limits.toml", "signoff/xbr_top.power.toml", "signoff/xbr_top.common.toml"]
design = "eco2/xbr_top_eco2.json"

# The patched copy of the RTL and bench is made by 'make eco2-src', its netlist by 'make eco2-synth'.
[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/final.gds"

# CORE RESET IN THE APB DOMAIN
[[crossing]]
scheme = "synchroniser"
from = ["u_spine_reset.stage"]
to = ["u_core_reset_apb.stage"]
reason = "the core's reset state as a level, through a two-flop synchronizer on pclk with no asynchronous assertion, so that every register of the APB half reads one value of it that changes on pclk edges only"

# FROZEN LAYOUT
# The routed top of release 1.2, before the change. Ports, pins, pin order, outline and placement
# are kept. Logic and netlist change with the function, and the routing layers change where the
# touched nets are routed again (runs/top/eco2.rst).
[frozen]
start = "build/eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional change: logic and netlist change with the hold-off and the synchronizer, and the touched nets are routed on every layer"

# FAULTS
# Release 1.2's routed top in place of this one: its core-reset synchronizer is cleared
# asynchronously by the spine's reset, so the synchronizer entry above takes nothing and the clear
# is an unlisted crossing.
[[fault]]
name = "release_1_2_core_reset"
build = "cp build/eco1/final.odb build/eco2/final.odb"
needs = ["build/eco1/final.odb"]
fails = "crossings"

# The hold-off by a full egress taken out of the patched copy: the bench's own-port run at
# EG_THRESHOLD 16 and 12 hangs.
[[fault]]
name = "no_full_egress_hold_off"
build = 'sed -i "s/ && !eg_stop\[d\]//" build/eco2/src/rtl/xbr_credit_aggregator.sv'
fails = "bench"

# ECO GOALS
# The trial of the stage on the release 1.2 build added 20 cells, and antenna repair 7 diodes.
# 39 nets lost their wires there, and the bound on nets routed again is twice that, since the
# router also moves neighbouring wires (runs/top/eco2.rst).
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78
