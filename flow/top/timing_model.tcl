# Top timing model of one corner and mode

source flow/common.tcl
source flow/top/back_end.tcl

# Read this corner's libraries alone, with the SRAM's one view and the tile's model of the same corner and mode
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(FLOW_TILE_MODEL)
read_db $build/12_final.odb
read_spef $::env(FLOW_OUT)/$level.spef

# Time the built tree from the mode's constraints without the input drivers and the clock uncertainty
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)
set_propagated_clock [all_clocks]

# Derate the tile's arcs no further, because its model already carries the derates of its own cells and wires
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$tile_master]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$tile_master]

write_timing_model -library_name $::env(FLOW_MODEL_NAME) -cell_name $level $::env(FLOW_MODEL_LIB)
puts "timing model: $::env(FLOW_MODEL_LIB)"
