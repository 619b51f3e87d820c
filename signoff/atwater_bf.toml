include = "signoff/atwater_bf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/atwater_bf.v"
def = "build/final/atwater_bf.def"
gds = "build/final/atwater_bf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atwater_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atwater_bf_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, released through two-register synchronizers"

# POWER
[power]
mode = "func"
sources.VPWR = []
sources.VGND = []
