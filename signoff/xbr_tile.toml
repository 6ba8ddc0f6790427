include = ["signoff/xbr_tile.limits.toml", "signoff/xbr_tile.power.toml"]
design = "designs/xbr_tile.json"

[files]
synth = "build/tile/results/ihp-sg13g2/xbr_tile/base/1_2_yosys.v"
odb = "build/tile/results/ihp-sg13g2/xbr_tile/base/6_final.odb"
gds = "build/tile/results/ihp-sg13g2/xbr_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/xbr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/xbr_tile_shift.sdc"]

# PORT BUDGETS
# A boundary path gives the tile 2.5 ns and the spine 5.76 ns. Link ports carry the top's 3.0 ns
# plus 0.5 ns for its port buffer strip.
[[timing.port]]
name = "link*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.76]
output_ns = [0.0, 5.76]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 5.76]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 5.76]
output_ns = [0.0, 5.76]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
