include = ["signoff/xbr_top.limits.toml", "signoff/xbr_top.power.toml", "signoff/xbr_top.common.toml"]
design = "designs/xbr_top.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# CORE RESET IN THE APB DOMAIN
# In releases 1.1 and 1.2 the APB half of the bridge reads this stage's asynchronous fall as data,
# which ECO 2 mends (signoff/xbr_top_eco2.toml).
[[crossing]]
scheme = "reset"
from = ["u_spine_reset.stage"]
to = ["u_core_reset_apb.stage"]
reason = "the core's reset, asserted at once in the APB domain and released through a synchronizer on pclk, so that an access during a core reset ends with PSLVERR"
