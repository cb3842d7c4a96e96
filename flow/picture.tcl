# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution 0.05 $::env(FLOW_PICTURE)
puts "picture: $::env(FLOW_PICTURE)"
