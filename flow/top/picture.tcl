# Top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Leave the supply wiring out of the picture so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) $::env(FLOW_PICTURE)
puts "picture: $::env(FLOW_PICTURE)"
