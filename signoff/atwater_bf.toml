include = ["signoff/atwater_bf.limits.toml", "signoff/atwater_bf_block.toml"]
design = "design.json"

[files]
synth = "build/base/synth/atwater_bf.v"
def = "build/base/final/atwater_bf.def"
gds = "build/base/final/atwater_bf.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/base/handoff/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/base/handoff/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/base/handoff/*.sdc"
