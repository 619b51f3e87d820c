source flow/setup.tcl
load_stage floorplan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $found
}

# SCAN REGISTERS
# Every flip-flop is replaced by its scan twin (sky130_fd_sc_hd__dfrtp_1 by
# sky130_fd_sc_hd__sdfrtp_1) under the same name, and the shared pins keep
# their nets. The twin has two more pins, so the master cannot simply be
# swapped.
set scan_en_net [[$block findBTerm scan_en] getNet]
set registers {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $cell -> base]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [master sky130_fd_sc_hd__s$base] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en_net
    lappend registers $twin
}
global_connect
puts "scan registers: [llength $registers]"

source flow/spares.tcl

# The ID register's stepping ties keep their cells and nets, so that a metal
# change can move each bit from the low to the high output.
set_dont_touch [get_cells *u_stepping_*]
set_dont_touch [get_nets *u_stepping_*]

# GLOBAL PLACEMENT
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55

# CLOCK DOMAINS
# The APB domain is every register behind the test clock mux, through clock
# gates and buffers.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
            }
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            lappend sinks $inst
        } elseif {$output ne {} && ![[$inst getMaster] isBlock]} {
            lappend sinks {*}[clock_sinks $output]
        }
    }
    return $sinks
}

set mux [$block findInst u_apb_clock_mux.u_cell]
if {$mux eq "NULL"} {
    error "no test clock mux u_apb_clock_mux.u_cell"
}
set apb_registers [lsort -unique [clock_sinks [[$mux findITerm X] getNet]]]
set core_registers {}
foreach inst $registers {
    if {$inst ni $apb_registers} {
        lappend core_registers $inst
    }
}
puts "scan registers on the APB clock: [llength $apb_registers]"

# A chain must not end on the first stage of a synchronizer.
proc is_first_stage {inst} {
    expr {[regexp {(^|\.)stage1(\$|\[|$)} [$inst getName]]}
}

# SCAN CHAINS
# The scan ports sit together at the east end of the south edge. Registers are
# shared out by angle around them into eight sectors of equal count, and each
# chain runs out along one half of its sector and back along the other, in
# arcs 30 um deep, so both ends of a chain lie near the ports.
set chain_count 8
set arc_depth [expr {30.0 * $dbu}]
set port_x 0.0
set port_y 0.0
foreach bit {0 7} {
    set box [[lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 4.0}]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 4.0}]
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc polar {inst} {
    lassign [place_of $inst] x y
    set dx [expr {$x - $::port_x}]
    set dy [expr {$y - $::port_y}]
    list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]
}

# Orders registers in arcs of growing (or shrinking) distance from the ports,
# alternating the direction of travel from arc to arc.
proc arcs {insts outward} {
    set keyed {}
    foreach inst $insts {
        lassign [polar $inst] angle radius
        lappend keyed [list [expr {int($radius / $::arc_depth)}] $angle $inst]
    }
    set order {}
    set arc_list [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {!$outward} {
        set arc_list [lreverse $arc_list]
    }
    set ascending 1
    foreach arc $arc_list {
        set members [lsearch -all -inline -index 0 -integer $keyed $arc]
        set members [lsort -real -index 1 [expr {$ascending ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members { lindex $item 2 }]
        set ascending [expr {!$ascending}]
    }
    return $order
}

set by_angle [lmap item [lsort -real -index 0 [lmap inst $core_registers { list [lindex [polar $inst] 0] $inst }]] {
    lindex $item 1
}]

# The APB registers join the chain whose sector holds their centre, so that
# chain takes fewer of the core registers.
set apb_angle [expr {[tcl::mathop::+ {*}[lmap inst $apb_registers { lindex [polar $inst] 0 }]] / [llength $apb_registers]}]
set total [llength $registers]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set apb_chain 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [lindex $by_angle [expr {min($start + [lindex $sizes $chain], [llength $by_angle]) - 1}]]
    if {[lindex [polar $last] 0] >= $apb_angle} {
        set apb_chain $chain
        break
    }
    incr start [lindex $sizes $chain]
}
lset sizes $apb_chain [expr {[lindex $sizes $apb_chain] - [llength $apb_registers]}]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $by_angle $start [expr {$start + [lindex $sizes $chain] - 1}]]
    incr start [lindex $sizes $chain]
    set half [expr {[llength $members] / 2}]
    set order [concat [arcs [lrange $members 0 [expr {$half - 1}]] 1] [arcs [lrange $members $half end] 0]]
    if {$chain == $apb_chain} {
        # The APB segment goes in where the chain passes nearest the APB
        # registers' centre, never at either end.
        set segment [arcs $apb_registers 1]
        lassign [place_of [lindex $segment 0]] segment_x segment_y
        set best 1
        set best_distance Inf
        for {set index 1} {$index < [llength $order] - 1} {incr index} {
            lassign [place_of [lindex $order $index]] x y
            set distance [expr {hypot($x - $segment_x, $y - $segment_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set order [concat [lrange $order 0 $best-1] $segment [lrange $order $best end]]
    }
    if {[is_first_stage [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# STITCHING
# Each scan input drives the first register's SCD, each register's Q the
# next one's SCD, and the last Q reaches the scan output through a buffer
# that replaces the constant driver the netlist had there.
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [master sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [place_of [lindex $order end]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $order] registers"
}

# Ties whose loads went with the old scan output drivers.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
    }
}
global_connect

# SCAN RECORD
set record [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach inst [lindex $chains $chain] {
        puts $record "$chain [$inst getName]"
    }
}
close $record

# PORT BUFFERS, REPAIR AND LEGALIZATION
# The constraints are read again so the scan links get their exceptions.
read_constraints
release_scan_enable
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair with ideal clocks, so the placed netlist is the one the clock
# tree starts from and early sign-off sees realistic paths.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup
detailed_placement
check_placement
restore_scan_enable

# REPORTS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops > $out/reports/place_check_setup.rpt

# In shift mode the check also lists the synchronizer input that the reset
# bypass feeds, which only set_max_delay times, so that report is for reading.
set_mode shift
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops > $out/reports/place_check_setup_shift.rpt
set_mode func
report_checks -corner slow -path_delay max -group_path_count 10 > $out/reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/reports/place_hold.rpt

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$area / ($::dbu * $::dbu)}
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area [area_of $macros]
set cell_area [area_of $cells]
set summary [open $out/reports/place_summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_with_macros_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "utilization_cells_only_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "shift_setup_wns_ns [format %.3f [sta::worst_slack -max -corner shift_slow]]"
puts $summary "shift_hold_wns_ns [format %.3f [sta::worst_slack -min -corner shift_fast]]"
close $summary
puts [read [open $out/reports/place_summary.txt]]

save_stage place
