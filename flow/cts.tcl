source flow/setup.tcl
load_stage place
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
# The skew bound is 2% of the period, the spread that sign-off allows at the
# port registers. The wide rule stays on the root nets, because on half of
# the levels it cost routing capacity and saved no delay. The leaf clusters'
# size and span are set by revision.
lassign $::env(CTS_CLUSTER) cluster_size cluster_diameter
set sink_slew {}
if {$::env(CTS_SINK_SLEW) ne ""} {
    set sink_slew [list -max_sink_slew $::env(CTS_SINK_SLEW)]
}
clock_tree_synthesis {*}$sink_slew -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr root_only \
    -max_skew 0.24
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints

# TIMING REPAIR
# Hold is repaired with 0.15 ns in hand at the fast corner, which the
# extracted wires of the routed layout take back.
release_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement
restore_scan_enable

# REPORTS
estimate_parasitics -placement
report_clock_skew > $out/reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 10 > $out/reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/reports/cts_hold.rpt
set summary [open $out/reports/cts_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "shift_setup_wns_ns [format %.3f [sta::worst_slack -max -corner shift_slow]]"
puts $summary "shift_hold_wns_ns [format %.3f [sta::worst_slack -min -corner shift_fast]]"
close $summary

# SRAM CLOCK PINS
# The SRAMs are left balanced to the registers, and each clock pin is listed
# against the mean register arrival at the slow corner.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3 && ![string match *.u_macro/* [get_full_name $pin]]} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $out/reports/cts_sram_clocks.rpt w]
puts $report [format "register mean %.3f ns over %d pins" $mean [llength $arrivals]]
foreach pin [get_pins -hierarchical *.u_macro/clk*] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        puts $report [format "%-45s %.3f %+.3f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
}

# In the final revision each SRAM port clock comes from its own gate, which
# placement leaves beside the pin. The distance is listed to show it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal] || [[$driver getMTerm] getName] ne "GCLK"} continue
            set pin_box [$iterm getBBox]
            set gate_box [[$driver getInst] getBBox]
            set distance [expr {(abs([$pin_box xCenter] - [$gate_box xCenter]) + abs([$pin_box yCenter] - [$gate_box yCenter])) / double($dbu)}]
            puts $report [format "%-45s gate %s at %.1f um" "[$inst getName]/[[$iterm getMTerm] getName]" [[$driver getInst] getName] $distance]
        }
    }
}
close $report

save_stage cts
