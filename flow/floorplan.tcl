source flow/setup.tcl
load_netlist $::env(SYNTH_NETLIST)
read_constraints

# OUTLINE
# The core top (1822.4 um) is a whole number of rows and lies 0.8 um above a
# multiple of 6.9 um, so row 2 can be flush with the north edge and still meet
# the SRAM grid rule. Sizes are derived in the specification's floorplan
# section.
set site_width   0.46
set row_height   2.72
set core_left    10.12
set core_bottom  10.88
set core_sites   7674
set core_rows    666
set core_right   [expr {$core_left + $core_sites * $site_width}]
set core_top     [expr {$core_bottom + $core_rows * $row_height}]
set die_right    [expr {$core_right + $core_left}]
set die_top      [expr {$core_top + $core_bottom}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl

# MACROS
# Row 1 holds the sample buffers from the west and the covariance memory at
# the east end, mirrored so its port 0 faces the engine above it. Row 2 holds
# the tap and channel-state memories against the north edge.
set channel      60.0
set sram_grid    6.9
set sram_offset  0.8
set west_gap     240.0
set east_gap_row1 120.0
set row1_top     [expr {97 * $sram_grid + $sram_offset}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value} {
    expr {$::core_left + ceil(($value - $::core_left) / $::site_width - 1e-6) * $::site_width}
}

proc put_macro {pattern x top orientation} {
    set inst [find_macro $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    place_macro -macro_name [$inst getName] -location [list [snap $x] [expr {$top - $height}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macro_width {pattern} {
    set inst [find_macro $pattern]
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Row 1, west to east
set x [expr {$core_left + $west_gap}]
foreach unit {u_sample_buffer_0 u_sample_buffer_1 u_sample_buffer_2 u_sample_buffer_3} {
    put_macro $unit $x $row1_top R0
    set x [expr {[snap $x] + [macro_width $unit] + $channel}]
}
set covariance_x [expr {$core_right - $east_gap_row1 - [macro_width u_covariance]}]
put_macro u_covariance $covariance_x $row1_top MX

# Row 2, west to east
set x [expr {$core_left + $west_gap}]
foreach unit {u_tap_early u_tap_prompt u_tap_late u_channel_state} {
    put_macro $unit $x $core_top R0
    set x [expr {[snap $x] + [macro_width $unit] + $channel}]
}

# MACRO CHECKS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < round(($core_left + $channel) * $dbu) || [$box xMax] > round(($core_right - $channel) * $dbu)} {
        error "$name lies within one channel of the west or east core edge"
    }
    if {[$box yMin] < round($core_bottom * $dbu) || [$box yMax] > round($core_top * $dbu)} {
        error "$name leaves the core"
    }
    set top_offset [expr {fmod([$box yMax] / double($dbu), $sram_grid)}]
    if {abs($top_offset - $sram_offset) > 0.001} {
        error "$name has its top edge [format %.3f $top_offset] um above the 6.9 um grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        if {max($dx, $dy) < round($channel * $dbu) - 1} {
            error "$name and [$other getName] are closer than $channel um"
        }
    }
}

# PINS
# Every signal pin is on the south edge on met2, in the interface's order from
# the west, at an even pitch between the core corners.
proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set pin_order [concat \
    res_valid [bits res_data 63 0] res_ready \
    [bits smp_data 31 0] smp_valid \
    clk rst_n \
    cmd_valid [bits cmd_data 63 0] cmd_ready \
    pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 11 0] [bits apb_pwdata 31 0] \
    [bits apb_prdata 31 0] apb_pready apb_pslverr \
    test_mode scan_en [bits scan_in 7 0] [bits scan_out 7 0]]

set port_count [llength [[ord::get_db_block] getBTerms]]
if {$port_count != [llength $pin_order]} {
    error "the pin order lists [llength $pin_order] ports, the design has $port_count"
}

set pin_first [expr {$core_left + 20.0}]
set pin_pitch [expr {($core_right - 20.0 - $pin_first) / ([llength $pin_order] - 1)}]
set met2_pitch 0.46
set met2_offset 0.23
set index 0
foreach pin $pin_order {
    set x [expr {$pin_first + $index * $pin_pitch}]
    set x [expr {$met2_offset + round(($x - $met2_offset) / $met2_pitch) * $met2_pitch}]
    place_pin -pin_name $pin -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
    incr index
}

# ROWS, HALOS AND CHANNELS
# Rows are cut 10 um around every macro so no cell crowds the SRAM pins. Soft
# blockages keep global placement out of the channels between macros, which
# otherwise fill with logic and overflow at their mouths.
set halo 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set obox [$other getBBox]
        if {[$obox xMin] <= [$box xMax] || abs([$obox yMax] - [$box yMax]) > round(20 * $dbu)} continue
        if {[$obox xMin] - [$box xMax] > round(($channel + 1) * $dbu)} continue
        set low [expr {max([$box yMin], [$obox yMin])}]
        set high [expr {min([$box yMax], [$obox yMax])}]
        set blockage [odb::dbBlockage_create $block [$box xMax] $low [$obox xMin] $high]
        $blockage setSoft
    }
}

# POWER GRID
source flow/pdn.tcl

save_stage floorplan
