# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/xbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/xbr_top_shift.sdc"]

# PORT BUDGETS
# The specification budgets the functional ports in mode func. These entries cover the test ports,
# the clocks and resets, and mode shift, with the values of the constraints notes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clkstop*"
modes = ["shift"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "xbr_tile"
lef = "build/tile/results/ihp-sg13g2/xbr_tile/base/xbr_tile.lef"
gds = "build/tile/results/ihp-sg13g2/xbr_tile/base/6_final.gds"
lib = { slow = "build/tile/results/ihp-sg13g2/xbr_tile/base/xbr_tile_slow.lib", typical = "build/tile/results/ihp-sg13g2/xbr_tile/base/xbr_tile_typ.lib", fast = "build/tile/results/ihp-sg13g2/xbr_tile/base/xbr_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the tester drives each reset straight to its registers and holds it steady"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own synchronizers"

# APB AND CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.req", "u_cdc_bridge.ack"]
reason = "four-phase request and acknowledge of an APB access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.reg_write", "u_cdc_bridge.reg_addr", "u_cdc_bridge.reg_wdata"]
reason = "held from the start of an APB access to its end, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_rdata", "u_apb_regs.reg_error"]
reason = "held by the core until the request falls, and taken by the APB side only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_rdata[16]", "apb_rdata[18]", "apb_rdata[19]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[25]", "apb_rdata[26]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "no register has these bits: they read 0, and ID is the only register reaching above bit 15"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "word addresses ignore bits 1 and 0, and no writable field reaches above bit 9"
