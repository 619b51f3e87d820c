source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# Lower layers lose capacity to pin access and the SRAM channels. The cut is
# set here and not before placement, where it would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $out/reports/route_congestion.rpt

# ANTENNAS AND REPAIR
repair_antennas -iterations 5 -ratio_margin 30
release_scan_enable
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# The router's own repair on extracted wires, where the tools give one, runs
# as a hook. Each round extracts the slow corner with sky130A's max rules,
# repairs and routes again, and a round that makes things worse is undone.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
    source $::env(ROUTED_REPAIR_HOOK)
}

restore_scan_enable
save_stage route
