source flow/setup.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
check_antennas
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}

save_stage final

# EXTRACTION
# Each corner takes sky130A's own rules, max RC for slow, min for fast and
# nominal for typical. The shift scenes share the files of their corners.
foreach {corner rules scenes} {slow max {slow shift_slow} fast min {fast shift_fast} typical nom typical} {
    extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/final/$design.$corner.spef
    foreach scene $scenes {
        read_spef -corner $scene $out/final/$design.$corner.spef
    }
}

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 10 > $out/reports/route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/reports/route_hold.rpt
set summary [open $out/reports/route_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "shift_setup_wns_ns [format %.3f [sta::worst_slack -max -corner shift_slow]]"
puts $summary "shift_hold_wns_ns [format %.3f [sta::worst_slack -min -corner shift_fast]]"
close $summary

# STATIC DROP
# An estimate ahead of sign-off, with 6 mW in every SRAM and the logic at a
# toggle rate of 0.1, fed only at the met5 strap ends that form the supply
# pins.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.006 -corner typical
    }
}
report_power -corner typical > $out/reports/route_power.rpt
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {net_name volts} {VPWR 1.8 VGND 0.0} {
    set sources $out/reports/$net_name.sources
    set file [open $sources w]
    foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
        set box [$bpin getBBox]
        puts $file [format "%.3f, %.3f, 3, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net_name -voltage $volts -corner typical
    analyze_power_grid -net $net_name -corner typical -vsrc $sources
}

