# Placed tile timing model of one corner

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

# Read this corner's libraries alone: with several corners in one session, every model takes the slow
# clock-to-output
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
read_db $build/6_detail_place.odb

# Time the placed tile with ideal clocks, from the constraints without the input drivers
read_sdc $views/rsu_tile.views.sdc
source $::env(RC_SCRIPT)
set_layers
estimate_parasitics -placement

write_timing_model -library_name rsu_tile_$corner -cell_name rsu_tile $views/rsu_tile.$corner.lib
puts "views: $views/rsu_tile.$corner.lib"
