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
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
