# MODES
[[mode]]
name = "func"
sdc = ["constraints/atwater_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atwater_bf_shift.sdc"]

# MACROS
# The LEFs are the flow's run-time copies, which give the SRAM inputs a gate
# area so that the antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns transition, which no cell meets; the SDC holds them to 1.5 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-aligned and the interface ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave serves a transfer from its setup phase and ends it with apb_pready, so it needs no decode of the access phase"

[[allow]]
what = "unread_input"
names = ["cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]"]
reason = "bits 54 to 48 of a command are zero in the interface and ignored by every opcode"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, and the pins are held inactive there"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, released through two-register synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_config.u_apb_slave.request", "u_apb_config.u_apb_registers.acknowledge", "u_core_reset.u_sync.stage2"]
reason = "four-phase APB handshake levels, and the core reset state seen by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_config.u_apb_slave.request_write", "u_apb_config.u_apb_slave.request_address", "u_apb_config.u_apb_slave.request_data", "u_apb_config.u_apb_registers.response_data"]
reason = "APB payloads, held stable while a handshake is outstanding and taken under the synchronized request or acknowledge"

# POWER
# Every met5 strap is fed at its west and east ends, where the top level's
# grid meets the block. VPWR straps start 65.28 um and VGND straps 38.08 um
# above the die's south edge, at the 54.4 um strap pitch of flow/pdn.tcl.
[power]
mode = "func"
sources.VPWR = [
    ["met5", 2.0, 65.28], ["met5", 3548.28, 65.28],
    ["met5", 2.0, 119.68], ["met5", 3548.28, 119.68],
    ["met5", 2.0, 174.08], ["met5", 3548.28, 174.08],
    ["met5", 2.0, 228.48], ["met5", 3548.28, 228.48],
    ["met5", 2.0, 282.88], ["met5", 3548.28, 282.88],
    ["met5", 2.0, 337.28], ["met5", 3548.28, 337.28],
    ["met5", 2.0, 391.68], ["met5", 3548.28, 391.68],
    ["met5", 2.0, 446.08], ["met5", 3548.28, 446.08],
    ["met5", 2.0, 500.48], ["met5", 3548.28, 500.48],
    ["met5", 2.0, 554.88], ["met5", 3548.28, 554.88],
    ["met5", 2.0, 609.28], ["met5", 3548.28, 609.28],
    ["met5", 2.0, 663.68], ["met5", 3548.28, 663.68],
    ["met5", 2.0, 718.08], ["met5", 3548.28, 718.08],
    ["met5", 2.0, 772.48], ["met5", 3548.28, 772.48],
    ["met5", 2.0, 826.88], ["met5", 3548.28, 826.88],
    ["met5", 2.0, 881.28], ["met5", 3548.28, 881.28],
    ["met5", 2.0, 935.68], ["met5", 3548.28, 935.68],
    ["met5", 2.0, 990.08], ["met5", 3548.28, 990.08],
    ["met5", 2.0, 1044.48], ["met5", 3548.28, 1044.48],
    ["met5", 2.0, 1098.88], ["met5", 3548.28, 1098.88],
    ["met5", 2.0, 1153.28], ["met5", 3548.28, 1153.28],
    ["met5", 2.0, 1207.68], ["met5", 3548.28, 1207.68],
    ["met5", 2.0, 1262.08], ["met5", 3548.28, 1262.08],
    ["met5", 2.0, 1316.48], ["met5", 3548.28, 1316.48],
    ["met5", 2.0, 1370.88], ["met5", 3548.28, 1370.88],
    ["met5", 2.0, 1425.28], ["met5", 3548.28, 1425.28],
    ["met5", 2.0, 1479.68], ["met5", 3548.28, 1479.68],
    ["met5", 2.0, 1534.08], ["met5", 3548.28, 1534.08],
    ["met5", 2.0, 1588.48], ["met5", 3548.28, 1588.48],
    ["met5", 2.0, 1642.88], ["met5", 3548.28, 1642.88],
    ["met5", 2.0, 1697.28], ["met5", 3548.28, 1697.28],
    ["met5", 2.0, 1751.68], ["met5", 3548.28, 1751.68],
    ["met5", 2.0, 1806.08], ["met5", 3548.28, 1806.08],
]
sources.VGND = [
    ["met5", 2.0, 38.08], ["met5", 3548.28, 38.08],
    ["met5", 2.0, 92.48], ["met5", 3548.28, 92.48],
    ["met5", 2.0, 146.88], ["met5", 3548.28, 146.88],
    ["met5", 2.0, 201.28], ["met5", 3548.28, 201.28],
    ["met5", 2.0, 255.68], ["met5", 3548.28, 255.68],
    ["met5", 2.0, 310.08], ["met5", 3548.28, 310.08],
    ["met5", 2.0, 364.48], ["met5", 3548.28, 364.48],
    ["met5", 2.0, 418.88], ["met5", 3548.28, 418.88],
    ["met5", 2.0, 473.28], ["met5", 3548.28, 473.28],
    ["met5", 2.0, 527.68], ["met5", 3548.28, 527.68],
    ["met5", 2.0, 582.08], ["met5", 3548.28, 582.08],
    ["met5", 2.0, 636.48], ["met5", 3548.28, 636.48],
    ["met5", 2.0, 690.88], ["met5", 3548.28, 690.88],
    ["met5", 2.0, 745.28], ["met5", 3548.28, 745.28],
    ["met5", 2.0, 799.68], ["met5", 3548.28, 799.68],
    ["met5", 2.0, 854.08], ["met5", 3548.28, 854.08],
    ["met5", 2.0, 908.48], ["met5", 3548.28, 908.48],
    ["met5", 2.0, 962.88], ["met5", 3548.28, 962.88],
    ["met5", 2.0, 1017.28], ["met5", 3548.28, 1017.28],
    ["met5", 2.0, 1071.68], ["met5", 3548.28, 1071.68],
    ["met5", 2.0, 1126.08], ["met5", 3548.28, 1126.08],
    ["met5", 2.0, 1180.48], ["met5", 3548.28, 1180.48],
    ["met5", 2.0, 1234.88], ["met5", 3548.28, 1234.88],
    ["met5", 2.0, 1289.28], ["met5", 3548.28, 1289.28],
    ["met5", 2.0, 1343.68], ["met5", 3548.28, 1343.68],
    ["met5", 2.0, 1398.08], ["met5", 3548.28, 1398.08],
    ["met5", 2.0, 1452.48], ["met5", 3548.28, 1452.48],
    ["met5", 2.0, 1506.88], ["met5", 3548.28, 1506.88],
    ["met5", 2.0, 1561.28], ["met5", 3548.28, 1561.28],
    ["met5", 2.0, 1615.68], ["met5", 3548.28, 1615.68],
    ["met5", 2.0, 1670.08], ["met5", 3548.28, 1670.08],
    ["met5", 2.0, 1724.48], ["met5", 3548.28, 1724.48],
    ["met5", 2.0, 1778.88], ["met5", 3548.28, 1778.88],
]
