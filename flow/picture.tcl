foreach path $::env(LEF_FILES) { read_lef $path }
read_def $::env(PICTURE_DEF)

# the supply mesh and its pins would hide the cells, so they are left out of the picture (in memory only)
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -resolution 0.25 -display_option {Misc/Instances/names false} $::env(PICTURE)
