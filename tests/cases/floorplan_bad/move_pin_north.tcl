read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# RES_VALID TO THE NORTH EDGE
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm res_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x1 [expr {[$die yMax] - $height}] $x2 [$die yMax]
$bpin setPlacementStatus FIRM

write_def $::env(BAD_DEF)
