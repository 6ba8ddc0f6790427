kind = "block"
kit = "ihp-sg13g2"
# Cell ceiling: twice the tile's own estimate at ROUTE_DEPTH 64 (about 22,000 cells).
# The outline goal follows from the first routed run at 52% utilization.
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
