set failures 0
proc target {name value limit ok} {
    puts [format "TARGET %s %s %s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

# FLOORPLAN CHECK
# The floorplan check already measures utilization, pins and chains. It runs
# on the routed DEF in a second process while this one times the clock tree,
# and its verdict lines are read back below.
set floorplan_script [file join [file dirname [info script]] check_floorplan.tcl]
set floorplan [open "|[list [info nameofexecutable] -threads 1 -exit -no_splash $floorplan_script 2>@1]" r]

# CLOCK TREE AT THE SLOW CORNER
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    read_spef $::env(CHECK_SPEF)
    with_output_to_variable latency_report {report_clock_latency -clock clk}
} message]} {
    puts "cannot time the routed design: $message"
    set latency_report {}
}

# The first section of the report is rise to rise at the register clock pins.
if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $latency_report -> earliest latest skew]} {
    puts "the specification states no bound on the skew or insertion delay of clk, so they are reported only"
    target clk_insertion_min_ns $earliest none 1
    target clk_insertion_max_ns $latest none 1
    target clk_skew_ns $skew none 1
} else {
    puts "no clock latency of clk could be read"
    target clk_latency unread none 0
}

# FLOORPLAN VERDICTS
set text [read $floorplan]
set exit_code 0
if {[catch {close $floorplan} message options]} {
    set status [lindex [dict get $options -errorcode] 0]
    set exit_code [expr {$status eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
}

set read_lines {}
set other_failures {}
foreach line [split $text \n] {
    if {[regexp {^(pass|FAIL)\s+utilization with SRAMs ([\d.]+)% in (\d+) to (\d+)%} $line -> verdict value low high]} {
        target utilization_with_srams_pct $value $low..$high [expr {$verdict eq "pass"}]
        lappend read_lines utilization_with_srams
    } elseif {[regexp {^(pass|FAIL)\s+utilization of the free area by cells ([\d.]+)% in (\d+) to (\d+)%} $line -> verdict value low high]} {
        target utilization_cells_only_pct $value $low..$high [expr {$verdict eq "pass"}]
        lappend read_lines utilization_cells_only
    } elseif {[regexp {^(pass|FAIL)\s+signal pins off the south edge: (\d+)} $line -> verdict count]} {
        target signal_pins_off_south_edge $count 0 [expr {$verdict eq "pass" && $count == 0}]
        lappend read_lines pin_edge
    } elseif {[regexp {^(pass|FAIL)\s+supply pins off the west and east edges: (\d+)} $line -> verdict count]} {
        target supply_pins_off_west_east_edges $count 0 [expr {$verdict eq "pass" && $count == 0}]
        lappend read_lines supply_edge
    } elseif {[regexp {^(pass|FAIL)\s+pin order (from the west as in the interface|differs at position (\d+))} $line -> verdict - position]} {
        set value [expr {$position eq "" ? "as_listed" : "differs_at_$position"}]
        target pin_order $value as_listed [expr {$verdict eq "pass"}]
        lappend read_lines pin_order
    } elseif {[regexp {^(pass|FAIL)\s+chains balanced: lengths ([\d ]+)$} $line -> verdict lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        target scan_chain_count [llength $lengths] 8 [expr {[llength $lengths] == 8}]
        target scan_chain_length_spread $spread <=1 [expr {$verdict eq "pass" && $spread <= 1}]
        lappend read_lines chains
    } elseif {[regexp {^(pass|FAIL)\s+(\d+) of (\d+) scan registers in the chains} $line -> verdict chained total]} {
        target scan_registers_outside_chains [expr {$total - $chained}] 0 [expr {$verdict eq "pass" && $chained == $total}]
        lappend read_lines registers
    } elseif {[string match "FAIL*" $line]} {
        lappend other_failures $line
    }
}
foreach expected {utilization_with_srams utilization_cells_only pin_edge supply_edge pin_order chains registers} {
    if {$expected ni $read_lines} {
        target $expected unread none 0
    }
}
foreach line $other_failures {
    puts "floorplan check: $line"
}
target floorplan_check_other_failures [llength $other_failures] 0 [expr {[llength $other_failures] == 0}]
if {![regexp {floorplan check: (\d+) failures} $text -> counted] || ($counted > 0) != ($exit_code != 0)} {
    puts [string range $text end-2000 end]
    target floorplan_check_completed no yes 0
}

puts "check_targets: $failures failures"
exit [expr {$failures > 0}]
