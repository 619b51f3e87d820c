package require csv

proc fail {message} {
    puts "Error: clock_tree: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

proc write_rows {path header rows} {
    set file [open $path w]
    puts $file [csv::join $header]
    foreach row $rows { puts $file [csv::join $row] }
    close $file
}

foreach name {SIGNOFF_DIR OUT LIB_TYPICAL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff $::env(SIGNOFF_DIR)
set out $::env(OUT)
foreach path [list $::env(LIB_TYPICAL) $signoff/layout/final.odb $signoff/parasitics/tt_025C_1v80.spef \
                  $signoff/power/ports.sdc $signoff/power/mode.sdc $signoff/activity/activity.tcl] {
    need $path
}
file mkdir $out

if {[catch {

# DESIGN
# The power check's own copies of the SRAM Liberty are read, because the
# power table was computed with them.
read_liberty [need $::env(LIB_TYPICAL)]
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $macro_libs] == 0} { fail "no SRAM Liberty in $signoff/power" }
foreach lib $macro_libs { read_liberty $lib }
read_db [need $signoff/layout/final.odb]

# The flat netlist keeps dots in its names, so the parasitics must use the
# slash as hierarchy divider or their nets would not be found.
set spef [need $signoff/parasitics/tt_025C_1v80.spef]
set file [open $spef]
set divider ""
for {set line 0} {$line < 50 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $text -> divider]} break
}
close $file
if {$divider ne "/"} { fail "$spef has divider '$divider', not '/'" }
read_spef $spef

# ACTIVITY
# Only the port loads and the workload's activity are applied, as in the
# power check, so every instance's power matches its power table.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need $signoff/power/ports.sdc]
namespace eval ::so {}
source [need $signoff/activity/activity.tcl]
set scene [sta::cmd_scene]

set power_count 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set power([get_full_name $inst]) [sta::instance_power $inst $scene]
    incr power_count
}
puts "INSTANCES $power_count"

# CLOCK PIN POWER
# Each register and SRAM clock pin is measured with every other pin of its
# instance held still. The output's internal power is weighted by the clock
# pin's activity, so holding only the clock would also remove it.
set sink_instances {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set inst [$pin instance]
    set port [$pin liberty_port]
    if {![get_property $port is_register_clock] && ![get_property [$inst liberty_cell] is_memory]} continue
    set clock_pin($pin) [$port name]
    lappend sink_instances $inst
}
set sink_instances [lsort -unique $sink_instances]
set held_pins {}
foreach inst $sink_instances {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output inout}} continue
        set activity($pin) [lrange [get_property $pin activity] 0 1]
        lappend held_pins $pin
    }
}
set port_names [lsort -unique [lmap pin [array names clock_pin] {set clock_pin($pin)}]]
foreach port_name $port_names {
    foreach pin $held_pins {
        lassign $activity($pin) density duty
        if {[info exists clock_pin($pin)] && $clock_pin($pin) eq $port_name} {
            sta::set_power_pin_activity $pin $density $duty
        } else {
            sta::set_power_pin_activity $pin 0 $duty
        }
    }
    foreach pin [array names clock_pin] {
        if {$clock_pin($pin) ne $port_name} continue
        set pin_power([get_full_name $pin]) [lindex [sta::instance_power [$pin instance] $scene] 0]
    }
}
foreach pin $held_pins { sta::set_power_pin_activity $pin {*}$activity($pin) }
puts "CLOCK PINS [array size pin_power] in [llength $sink_instances] instances"

# FUNCTIONAL MODE
# The clocks and case analysis come in only now, after every power figure
# is taken, because constants from the case analysis would change them.
read_sdc [need $signoff/power/mode.sdc]

# TRACE
# Each clock is followed from its port through every cell whose output
# carries it in this mode. A clock gate starts a branch of its own.
set queue {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set clock_name [get_name $clock]
    foreach source [$clock sources] {
        set term [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "clock $clock_name has no net at port [get_full_name $source]" }
        set net [get_nets [[$term getNet] getName]]
        lappend queue [list $net $clock_name $clock_name 0 [get_full_name $source]]
    }
}
if {[llength $queue] == 0} { fail "no clock in $signoff/power/mode.sdc" }

set cell_rows {}
set sink_rows {}
set net_rows {}
set nets {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net clock_name branch level driver
    set net_name [get_full_name $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lappend net_rows [list $net_name $clock_name $branch $driver $level [llength $loads]]
    lappend nets $net_name

    foreach pin $loads {
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} { fail "$inst_name on clock net $net_name has no Liberty cell" }
        set cell_name [get_name $cell]
        set pin_name [get_full_name $pin]
        set port [$pin liberty_port]

        if {[info exists clock_pin($pin)]} {
            set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]
            lappend sink_rows [list $inst_name $pin_name $cell_name $kind $clock_name $branch $level $pin_power($pin_name) $driver]
            continue
        }

        set carried {}
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {$clock_name in [lmap clock [get_property $output clocks] {get_name $clock}]} { lappend carried $output }
        }
        if {[llength $carried] == 0} {
            lappend sink_rows [list $inst_name $pin_name $cell_name stopped $clock_name $branch $level "" $driver]
            continue
        }
        if {[info exists traced($inst_name)]} {
            fail "$inst_name is reached by clock $clock_name and by $traced($inst_name)"
        }
        set traced($inst_name) $clock_name

        set cell_branch $branch
        if {[get_property $port is_clock]} {
            set cell_branch $inst_name
            lappend sink_rows [list $inst_name $pin_name $cell_name clock_gate $clock_name $branch $level "" $driver]
        }
        lassign $power($inst_name) internal switching leakage
        set fanout 0
        foreach output $carried {
            set out_net [get_nets -quiet -of_objects $output]
            if {$out_net eq "" || $out_net eq "NULL"} continue
            incr fanout [llength [get_pins -of_objects $out_net -filter "direction == input"]]
            lappend queue [list $out_net $clock_name $cell_branch [expr {$level + 1}] [get_full_name $output]]
        }
        lappend cell_rows [list $inst_name $cell_name $clock_name $cell_branch $branch [expr {$level + 1}] $fanout $internal $switching $leakage]
    }
}
puts "CLOCK CELLS [llength $cell_rows] SINKS [llength $sink_rows] NETS [llength $nets]"

# WIRE LENGTH
suppress_message GRT 240
set wires $out/clock_wires.txt
report_wire_length -net $nets -detailed_route -file $wires
set file [open [need $wires]]
set header [split [string trim [gets $file]]]
set net_column [lsearch -exact $header net]
set length_column [lsearch -exact $header total_wl]
if {$net_column < 0 || $length_column < 0} { fail "$wires has no net or total_wl column" }
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} continue
    set length [lindex $fields $length_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $length]} {
        fail "cannot parse '$line' in $wires"
    }
    set wire_length([lindex $fields $net_column]) $length
}
close $file
set rows {}
foreach row $net_rows {
    set net_name [lindex $row 0]
    if {![info exists wire_length($net_name)]} { fail "no routed length for clock net $net_name in $wires" }
    lappend rows [linsert $row end $wire_length($net_name)]
}
set net_rows $rows

# TABLES
write_rows $out/clock_cells.csv {instance cell clock branch parent_branch level fanout internal_w switching_w leakage_w} $cell_rows
write_rows $out/clock_sinks.csv {instance pin cell kind clock branch level clock_pin_internal_w driver} $sink_rows
write_rows $out/clock_nets.csv {net clock branch driver level loads wire_um} $net_rows

} message]} {
    puts $::errorInfo
    fail [join [split [string trim $message] \n] " "]
}
puts "CLOCK TREE DONE"
