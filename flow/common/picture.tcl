# Layout picture from a DEF, for run records. The supply grid is left out of the picture
# so that the cells show.

source flow/common/setup.tcl
read_platform_lefs
read_def [flow_env PICTURE_DEF]

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -width [flow_env PICTURE_WIDTH 1600] [flow_env PICTURE_PNG]
