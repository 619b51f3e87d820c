# TARGETS
set utilization_band       {42.0 46.0}
set cells_only_band        {10.0 18.0}
set channel_min            60.0
set keepout_min            10.0
set chain_count            8
set signal_layers          {met1 met2 met3 met4}
set mirrored_macros        {u_covariance}
set interface_document     doc/interface.rst

set failures 0
proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    puts "FAIL  cannot read the layout: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cells_only [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_band low high
verdict [expr {$with_macros >= $low && $with_macros <= $high}] \
    [format "utilization with SRAMs %.1f%% in %.0f to %.0f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        $with_macros $low $high $cell_area $macro_area $core_area]
lassign $cells_only_band low high
verdict [expr {$cells_only >= $low && $cells_only <= $high}] \
    [format "utilization of the free area by cells %.1f%% in %.0f to %.0f%%" $cells_only $low $high]

# MACROS
verdict [expr {[llength $macros] == 9}] "[llength $macros] SRAM macros placed, 9 expected"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set unit [lindex [split $name .] 0]
    set expected [expr {$unit in $mirrored_macros ? "MX" : "R0"}]
    verdict [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient], $expected expected"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in place"

    set west [um [expr {[$box xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    verdict [expr {$west >= $channel_min && $east >= $channel_min}] \
        [format "%s keeps %.1f um to the west and %.1f um to the east core edge" $name $west $east]
    verdict [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"

    set nearest Inf
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        set nearest [expr {min($nearest, [um [expr {max($dx, $dy)}]])}]
    }
    verdict [expr {$nearest >= $channel_min - 0.005}] [format "%s has %.2f um to the nearest macro" $name $nearest]
}

# No standard cell within the halo of a macro
set intruders 0
set keepout [expr {round($keepout_min * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cbox [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cbox xMax] > [$box xMin] - $keepout && [$cbox xMin] < [$box xMax] + $keepout &&
            [$cbox yMax] > [$box yMin] - $keepout && [$cbox yMin] < [$box yMax] + $keepout} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells within $keepout_min um of a macro"

# PINS
# The interface document lists the ports from the west end of the south edge.
if {[catch {open $interface_document} file]} {
    puts "FAIL  cannot read $interface_document"
    exit 1
}
set text [read $file]
close $file
set start [string first "\nPorts\n" $text]
set table [string range $text $start [string first "\nSamples\n" $text $start]]
set expected_order {}
foreach line [split $table \n] {
    if {![regexp {^   \* - (``.*)$} $line -> cell]} continue
    foreach {-> name high low} [regexp -all -inline {``([a-z_0-9]+)(?:\[(\d+):(\d+)\])?``} $cell] {
        if {$high eq ""} {
            lappend expected_order $name
        } else {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend expected_order "$name\[$bit\]"
            }
        }
    }
}
verdict [expr {[llength $expected_order] > 0}] "[llength $expected_order] ports listed in $interface_document"

set signal_pins {}
set off_south {}
set supply_off_edge {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
                lappend supply_off_edge $name
            }
            continue
        }
        if {[$box yMin] != [$die yMin]} {
            lappend off_south $name
        }
        lappend signal_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
}
verdict [expr {[llength $off_south] == 0}] "signal pins off the south edge: [llength $off_south] [lrange $off_south 0 4]"
verdict [expr {[llength $supply_off_edge] == 0}] "supply pins off the west and east edges: [llength $supply_off_edge]"
set placed_order [lmap item [lsort -integer -index 0 $signal_pins] { lindex $item 1 }]
set first_difference -1
for {set index 0} {$index < max([llength $placed_order], [llength $expected_order])} {incr index} {
    if {[lindex $placed_order $index] ne [lindex $expected_order $index]} {
        set first_difference $index
        break
    }
}
verdict [expr {$first_difference < 0}] [expr {$first_difference < 0 ? "pin order from the west as in the interface" :
    "pin order differs at position $first_difference: [lindex $placed_order $first_difference], [lindex $expected_order $first_difference] expected"}]

# SCAN CHAINS
# Follow each chain from scan_in through scan data inputs, buffers,
# inverters and delay cells to scan_out.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list register $inst]
            }
            # Buffers, inverters and delay cells have one input and one output.
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    incr inputs
                } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
                lappend pending [lindex $outputs 0]
            }
        }
    }
    return {}
}

proc is_first_stage {inst} {
    if {![regexp {(^|\.)stage1(\$|\[|$)} [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    expr {$net ne "NULL" && [llength [loads $net]] >= 1 &&
          [regexp {\.stage2} [[[lindex [loads $net] 0] getInst] getName]]}
}

# The APB domain is every register behind the test clock mux.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            lappend sinks $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
                lappend sinks {*}[clock_sinks [$out getNet]]
            }
        }
    }
    return $sinks
}
set mux [$block findInst u_apb_clock_mux.u_cell]
set apb_registers {}
if {$mux ne "NULL"} {
    set apb_registers [clock_sinks [[$mux findITerm X] getNet]]
}
verdict [expr {[llength $apb_registers] > 0}] "[llength $apb_registers] registers on the APB clock"

# The spare flip-flops of the fabric are scan cells with every pin tied and
# belong to no chain. One that a stepping has put to use is clocked from the
# tree and counts as a register of the design.
set scan_registers 0
set spare_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        set clock [[$inst findITerm CLK] getNet]
        if {[string match spare_* [$inst getName]] && ($clock eq "NULL" || [string match spare_*_low [$clock getName]])} {
            incr spare_registers
        } else {
            incr scan_registers
        }
    }
}
puts "info  $spare_registers spare flip-flops outside the chains"

set lengths {}
set chained 0
set apb_segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last {}
    set end {}
    set domains {}
    while {1} {
        set next [scan_successor $net]
        if {[lindex $next 0] ne "register"} {
            set end [lindex $next 1]
            break
        }
        set last [lindex $next 1]
        incr length
        lappend domains [expr {$last in $apb_registers}]
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_registers} break
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}] through $length registers"
    if {$last ne ""} {
        verdict [expr {![is_first_stage $last]}] "chain $chain does not end on a synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
    set changes [regexp -all {01|10} [join $domains ""]]
    if {[lsearch $domains 1] >= 0} {
        lappend apb_segments [list $chain $changes [lindex $domains 0] [lindex $domains end]]
    }
}
if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "chains balanced: lengths $lengths"
}
verdict [expr {$chained == $scan_registers}] "$chained of $scan_registers scan registers in the chains"
lassign [lindex $apb_segments 0] apb_chain changes first_apb last_apb
verdict [expr {[llength $apb_segments] == 1 && $changes == 2 && !$first_apb && !$last_apb}] \
    "APB registers form one inner segment of one chain"

# ROUTING LAYERS
# Signal pins and any signal wire stay on met1 to met4, and every routing
# layer setting of the flow stops at met4.
set high_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                incr high_shapes
            }
        }
    }
}
# Signal wires are read from the DEF's NETS section, where any met5 segment or
# via4 would show by name.
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {\m(met5|M4M5\w*|via4\w*)\M} $line]} {
        incr high_shapes
    }
}
close $file
verdict [expr {$high_shapes == 0}] "$high_shapes signal pins or wires above met4"

set settings 0
foreach script [glob -nocomplain $::env(CHECK_FLOW_DIR)/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {![string match *set_routing_layers* $line]} continue
        foreach {-> kind low high} [regexp -all -inline {\-(signal|clock) +(met[0-9])-(met[0-9])} $line] {
            incr settings
            verdict [expr {$high in $signal_layers && $low in $signal_layers}] "[file tail $script]: $kind routing on $low to $high"
        }
    }
    close $file
}
verdict [expr {$settings > 0}] "$settings routing layer settings found in the flow"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
