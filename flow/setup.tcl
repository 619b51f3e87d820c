# LIBRARIES AND VIEWS
set design   $::env(DESIGN)
set out      $::env(OUT)
set platform $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# CORNERS
# The SRAMs have a typical view only, which serves every corner with the
# SDC's derate.
define_corners slow fast typical
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner typical $::env(LIB_TYPICAL)
foreach corner {slow fast typical} {
    foreach lib $::env(SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
proc load_stage {stage} {
    read_db $::out/$stage/$::design.odb
}

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::design
}

# Both modes are timed together, so repair sees the shift paths too. The
# shift mode gets a slow and a fast scene of its own.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach {scene lib} [list shift_slow $::env(LIB_SLOW) shift_fast $::env(LIB_FAST)] {
        if {$scene ni $scenes} {
            define_scene $scene -mode shift -liberty [concat $lib $::env(SRAM_LIBS)]
        }
    }
    set_mode func
    source $::platform/setRC.tcl
}

# scan_en is a constant in both modes, so the timer gives its tree no slew.
# Repair runs with it free, and reports with the constraints as written.
proc release_scan_enable {} {
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
}

proc restore_scan_enable {} {
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
}

proc save_stage {stage} {
    file mkdir $::out/$stage
    write_db $::out/$stage/$::design.odb
    write_def $::out/$stage/$::design.def
    write_verilog $::out/$stage/$::design.v
}

set_dont_use $::env(DONT_USE_CELLS)
