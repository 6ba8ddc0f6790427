include = ["signoff/xbr_top.limits.toml", "signoff/xbr_top.power.toml", "signoff/xbr_top.common.toml"]
design = "designs/xbr_top.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"
