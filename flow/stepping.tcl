source flow/setup.tcl
read_db $::env(STEPPING_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
file mkdir $out/final $out/reports

# The base layout's global routing cuts, so the new nets see its capacity.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

proc read_table {path} {
    set rows {}
    set file [open $path r]
    set header {}
    foreach line [split [string trim [read $file]] "\n"] {
        if {[string match "#*" $line]} continue
        set fields [split $line ","]
        if {$header eq {}} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $file
    return $rows
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc iterm_of {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $instance/$pin"
    }
    return $iterm
}

# NETS TO REROUTE
# Every net that gains or loses a pin is routed again; all others keep their
# wires.
set changed [dict create]
proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

# Spares, tie nets and the stepping ties are dont_touch. Each is released
# for its edit and held again after it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    mark_changed $old
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# SPARES
# Each used spare leaves its cluster's tie net on the pins that the table
# names, and keeps it on the rest.
set assignment [read_table $::env(STEPPING_ASSIGNMENT)]
foreach row $assignment {
    set spare [dict get $row spare]
    foreach pair [split [dict get $row connections] " "] {
        lassign [split $pair "="] pin name
        move_pin [iterm_of $spare $pin] [net_named $name]
    }
}

# MOVED PINS
set rewires [read_table $::env(STEPPING_REWIRES)]
foreach row $rewires {
    set iterm [iterm_of [dict get $row instance] [dict get $row pin]]
    set old [dict get $row old_net]
    if {[[$iterm getNet] getName] ne $old} {
        error "[dict get $row instance]/[dict get $row pin] is on [[$iterm getNet] getName], not $old"
    }
    move_pin $iterm [net_named [dict get $row new_net]]
}
puts "stepping: [llength $assignment] spares used, [llength $rewires] pins moved, [dict size $changed] nets changed"

# ROUTING
# Only the changed nets lose their wires. Global routing gives them guides
# around the rest, and the router's own antenna cure changes layers only,
# since a diode would be a new cell.
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $out/reports/stepping_drc.rpt
check_antennas

set file [open $out/reports/stepping_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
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
