# Top LEF abstract and hand-off constraints

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 12_final
set views $::env(FLOW_OUT)/views
file mkdir $views

# Block every layer that the top uses over its whole area, so that the chip routes across it above M7
write_abstract_lef -bloat_occupied_layers $views/$level.lef
puts "views: $views/$level.lef"

# Write the real shapes too, from which the delivered abstract takes M8 and M9
set access $::env(FLOW_OUT)/access
file mkdir $access
write_abstract_lef $access/$level.shapes.lef
puts "views: $access/$level.shapes.lef"

# Write the functional constraints as the timer holds them on the extracted layout
read_spef $::env(FLOW_OUT)/$level.spef
read_tree_constraints
write_sdc $views/$level.func.sdc
puts "views: $views/$level.func.sdc"
