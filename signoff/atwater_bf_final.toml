include = ["signoff/atwater_bf.limits.toml", "signoff/atwater_bf_block.toml"]
name = "atwater_bf-final"
design = "design_final.json"

[files]
synth = "build/final/synth/atwater_bf.v"
def = "build/final/final/atwater_bf.def"
gds = "build/final/final/atwater_bf.gds"

# FROZEN FLOORPLAN
[frozen]
start = "build/final/frozen/reference.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's ports, pin shapes, pin order and outline"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/final/*.lef"
built = "build/final/handoff/*.lef"

[[rebuilt]]
committed = "views/final/*.lib"
built = "build/final/handoff/*.lib"

[[rebuilt]]
committed = "views/final/*.sdc"
built = "build/final/handoff/*.sdc"

# POWER
# Release 1.4's bound on the workload power of the final revision, typical
# corner, with the stated 6 mW in every SRAM (Power and clock gating). The
# workload's energy is recorded beside it.
[[goal]]
figure = "power_mw"
max = 82.0

[[goal]]
figure = "workload_energy_nj"
