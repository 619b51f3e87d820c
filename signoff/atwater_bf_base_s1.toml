include = ["signoff/atwater_bf.limits.toml", "signoff/atwater_bf_block.toml"]
name = "atwater_bf-base-s1"
design = "design_base_s1.json"

[files]
synth = "build/base_s1/synth/atwater_bf.v"
def = "build/base_s1/final/atwater_bf.def"
gds = "build/base_s1/final/atwater_bf.gds"

# FROZEN BASE LAYERS
# The stepping is a metal-only ECO on release 1.2's routed base layout, which
# the base revision's flow rebuilds from the same sources.
[frozen]
start = "build/base/final/atwater_bf.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "base stepping 1 changes only the metal layers of release 1.2's base revision, and keeps its ports, pin shapes, pin order and outline"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/base_s1/*.lef"
built = "build/base_s1/handoff/*.lef"

[[rebuilt]]
committed = "views/base_s1/*.lib"
built = "build/base_s1/handoff/*.lib"

[[rebuilt]]
committed = "views/base_s1/*.sdc"
built = "build/base_s1/handoff/*.sdc"
