include = ["signoff/atwater_bf.limits.toml", "signoff/atwater_bf_block.toml"]
name = "atwater_bf-base-s1"
design = "design_base_s1.json"

[files]
synth = "build/base_s1/synth/atwater_bf.v"
def = "build/base_s1/final/atwater_bf.def"
gds = "build/base_s1/final/atwater_bf.gds"

# FROZEN FLOORPLAN
# Release 1.5 lays the stepping out from its RTL on the base revision's
# floorplan, as the final revision is.
[frozen]
start = "build/base_s1/frozen/reference.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "base stepping 1 keeps the base revision's ports, pin shapes, pin order and outline"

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
