# Top timing model of one corner

source flow/common.tcl
source flow/top/back_end.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_OUT)/views

# Read this corner's libraries alone, with the SRAM's one view and the tile's model of the same corner
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $tile_views/rsu_tile.$corner.lib
read_db $build/12_final.odb
read_spef $::env(FLOW_OUT)/$level.spef

# Time the built tree from constraints without input drivers, case analysis and derates, as for the tile
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib
puts "timing model: $views/$level.$corner.lib"
