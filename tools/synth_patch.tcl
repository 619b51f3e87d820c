set top $env(PATCH_TOP)

# LIBRARY
# Only the spare fabric's logic kinds may be used. Registers of the patch
# are ports, so none is built here.
set kinds {inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_2 buf_4}
set barred {}
set file [open $env(LIB_SLOW) r]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} $line -> cell]} {
        if {[lsearch -exact $kinds [string map {sky130_fd_sc_hd__ ""} $cell]] < 0} {
            lappend barred $cell
        }
    }
}
close $file
read_liberty -dont_use $barred $env(LIB_SLOW)
read_lef -tech $env(TECH_LEF)

# PATCH
read_rtl -top $top $env(PATCH_RTL)
read_sdc $env(PATCH_SDC)
synthesize
write_netlist $env(PATCH_NETLIST)
report_cell_usage
