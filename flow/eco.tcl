source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
file mkdir $out/eco

# SIGN-OFF VIEW
# The slow corner takes sky130A's max rules and the fast one its min rules,
# as sign-off extracts them. The typical corner gets nominal wires, because
# without them its hold would read short and draw buffers that no sign-off
# corner asks for. The shift scenes share the files of their corners.
proc extract_corners {} {
    foreach {corner rules scenes} {slow max {slow shift_slow} fast min {fast shift_fast} typical nom typical} {
        extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
        write_spef $::out/eco/$::design.$corner.spef
        foreach scene $scenes {
            read_spef -corner $scene $::out/eco/$::design.$corner.spef
        }
    }
}

proc timing_figures {} {
    set setup [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner shift_slow])}]
    set hold  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner shift_fast])}]
    return [list \
        setup_ns [format %.3f $setup] \
        hold_ns [format %.3f $hold] \
        slew_violations [sta::max_slew_violation_count] \
        capacitance_violations [sta::max_capacitance_violation_count] \
        fanout_violations [sta::max_fanout_violation_count]]
}

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

extract_corners
set before [timing_figures]
set masters_before [cell_masters $block]
report_checks -corner slow -path_delay max -group_path_count 5 > $out/reports/eco_setup_before.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $out/reports/eco_hold_before.rpt

# REPAIR
# Only what misses its margin is repaired, by sizing and buffering in place.
# Hold keeps 0.05 ns in hand at the fast corner, as the routing stage does.
# Unchanged cells are locked while the new and resized ones are legalized.
set margin_setup 0.0
set margin_hold  0.05
set needs_design [expr {[dict get $before slew_violations] > 0 || [dict get $before capacitance_violations] > 0
                        || [dict get $before fanout_violations] > 0}]
set needs_setup [expr {[dict get $before setup_ns] < $margin_setup}]
set needs_hold  [expr {[dict get $before hold_ns] < $margin_hold}]

if {$needs_design || $needs_setup || $needs_hold} {
    global_route -start_incremental
    if {$needs_design} {
        repair_design
    }
    if {$needs_setup} {
        repair_timing -setup -setup_margin $margin_setup
    }
    if {$needs_hold} {
        repair_timing -hold -hold_margin $margin_hold
    }

    set masters_repaired [cell_masters $block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [dict get $masters_repaired $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Every net on a new or resized cell loses its wires and is routed again.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_repaired $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/eco_drc.rpt
    extract_corners
}

# CHANGES
set after [timing_figures]
set masters_after [cell_masters $block]
set changes [open $out/reports/eco_changes.rpt w]
set added 0
set resized 0
set removed 0
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        puts $changes "added   $name $master"
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        puts $changes "resized $name [dict get $masters_before $name] -> $master"
        incr resized
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        puts $changes "removed $name $master"
        incr removed
    }
}
foreach key {setup_ns hold_ns slew_violations capacitance_violations fanout_violations} {
    puts $changes [format "%-23s before %-10s after %s" $key [dict get $before $key] [dict get $after $key]]
}
puts $changes "cells added $added resized $resized removed $removed"
close $changes
report_checks -corner slow -path_delay max -group_path_count 5 > $out/reports/eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $out/reports/eco_hold.rpt

save_stage eco
