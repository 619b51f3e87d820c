read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over a faint view of the straps
set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 via4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options $::env(PICTURE_PNG)
