source flow/setup.tcl
load_netlist $::env(SYNTH_NETLIST)
read_constraints

# FROZEN FLOORPLAN
# Die, rows, tracks, pins, macros, channel blockages and the power grid come
# from the base revision's floorplan as it was frozen. The supply nets and
# their pins must exist before the file is read, or their shapes are skipped.
set block [ord::get_db_block]
foreach {net_name type} {VPWR POWER VGND GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}
read_def -floorplan_initialize $::env(FROZEN_FLOORPLAN)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] is not placed by the frozen floorplan"
    }
}

# TAPS
# Placed as the base floorplan places them, 14 um apart and 10 um clear of
# every macro.
set halo 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# SUPPLY CONNECTIONS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name -floorplanning
}

save_stage floorplan
