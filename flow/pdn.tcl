# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Strap widths and pitches are derived against the drop limit in the
# specification's power grid section.
set met4_width 1.6
set met4_pitch 54.28
set met5_width 3.2
set met5_pitch 54.4

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The SRAM rings are on met3 and met4. The core's met5 straps cross them and
# drop via4 onto the two met4 sides of every ring.
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# The pins are the two ends of every met5 strap on the west and east die
# edges, where the package feeds the grid, not the whole strap.
set pin_length 4.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + round($pin_length * $dbu)}] \
                                  [expr {[$die xMax] - round($pin_length * $dbu)}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "$net_name has no met5 strap that reaches both die edges"
    }
    puts "$net_name: [expr {$ends / 2}] met5 straps, $ends pins"
}

# SUPPLY CHECKS
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name -floorplanning
}
