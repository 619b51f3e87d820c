# SETTINGS
# One corner a session: POWER_CORNER is slow (setup) or fast (hold). The
# routed design is read with that corner's cells and its extracted wires.
set corner $::env(POWER_CORNER)
if {$corner eq "slow"} {
    set cell_lib $::env(LIB_SLOW)
} elseif {$corner eq "fast"} {
    set cell_lib $::env(LIB_FAST)
} else {
    puts "FAIL  corner $corner is neither slow nor fast"
    exit 1
}

# DESIGN
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_liberty $cell_lib
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
    read_def $::env(POWER_DEF)
    read_sdc $::env(SDC_FUNC)
    read_spef $::env(POWER_SPEF)
} message]} {
    puts "FAIL  cannot time the routed design: $message"
    exit 1
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
