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

# HELD WIRES
# The router moves wires of other nets to make way, even when they are
# dont_touch. The nets that it moved in an earlier trial are listed in the
# held table, and their wires become special wires here, which it cannot
# move. Their wires are taken off again before the DEF is written, and
# scripts/splice_held.py puts the base layout's own wires back.
proc shapes_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [shapes_of $net] {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

set held {}
if {[file exists $::env(STEPPING_HELD)]} {
    set file [open $::env(STEPPING_HELD) r]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        set net [$block findNet $line]
        if {$net eq "NULL" || [dict exists $changed $line]} {
            error "held net $line is missing or changed"
        }
        hold_net $net
        lappend held $line
    }
    close $file
}

# Wires of the other nets near the change are kept to see what moved.
proc near_change {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        return 0
    }
    set box [$wire getBBox]
    foreach area $::change_areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

set margin [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set change_areas {}
foreach net [dict values $changed] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {$xs ne {}} {
        lappend change_areas [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                                   [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
}
set before [dict create]
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [near_change $net]} {
        dict set before [$net getName] [shapes_of $net]
    }
}
puts "stepping: [llength $held] nets held, [dict size $before] nets near the change watched"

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

# Every watched net must keep its wires.
set moved {}
dict for {name shapes} $before {
    if {[shapes_of [$block findNet $name]] ne $shapes} {
        lappend moved $name
    }
}
set file [open $out/reports/stepping_moved.txt w]
foreach name $moved {
    puts $file $name
}
close $file
puts "stepping: [llength $moved] unchanged nets moved by the router"

set file [open $out/reports/stepping_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
# The held nets leave the DEF without wires, and scripts/splice_held.py
# gives them their base wires.
foreach name $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
file mkdir $out/stepping
write_def $out/stepping/$design.held.def
