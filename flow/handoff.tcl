set design $::env(DESIGN)
set out    $::env(OUT)
set corner $::env(HANDOFF_CORNER)
set folder $out/handoff

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output and the fast view would hide hold at the top.
read_db $out/final/$design.odb
read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $out/final/$design.$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# ABSTRACT
# Obstructions cover met1 to met4. The met5 straps are the grid that the
# chip's own met5 joins, so each strap becomes a port of its supply pin and
# met5 carries no obstruction.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $folder/work/$design.raw.lef

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set met5 [[ord::get_db_tech] findLayer met5]
    set ports [dict create]
    foreach net_name {VPWR VGND} {
        set rects {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
                lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                    [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
        if {[llength $rects] == 0} {
            error "$net_name has no met5 strap"
        }
        dict set ports $net_name [lsort -real -index 2 $rects]
    }

    set input [open $folder/work/$design.raw.lef r]
    set output [open $folder/$design.lef w]
    set pin ""
    set in_obs 0
    set skip_layer 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set pin $name
        }
        if {$pin in {VPWR VGND}} {
            if {[regexp {^    PORT} $line] || [regexp {^      LAYER|^        RECT|^    END$} $line]} {
                continue
            }
            if {[regexp {^  END } $line]} {
                foreach rect [dict get $ports $pin] {
                    puts $output "    PORT"
                    puts $output "      LAYER met5 ;"
                    puts $output $rect
                    puts $output "    END"
                }
                set pin ""
            }
            puts $output $line
            continue
        }
        if {[regexp {^  OBS} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^  END} $line]} {
            set in_obs 0
            set skip_layer 0
        } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
            set skip_layer [expr {$layer eq "met5"}]
        }
        if {$in_obs && $skip_layer} {
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}
