source flow/setup.tcl
load_stage floorplan

# FROZEN FLOORPLAN
# The base revision's floorplan without its standard cells: die and core,
# rows and tracks, pins, macros, channel blockages and the power grid. The
# final revision reads it instead of building its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
write_def $::env(FROZEN_DEF)
