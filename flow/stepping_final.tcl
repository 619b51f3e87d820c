source flow/setup.tcl
read_def $out/stepping/$design.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
file mkdir $out/final $out/reports
save_stage final

# EXTRACTION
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_electrical.rpt
check_antennas
