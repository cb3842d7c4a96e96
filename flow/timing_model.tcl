# Timing model of one corner

source flow/common.tcl
set corner $::env(FLOW_CORNER)

# Read this corner's libraries alone: with several corners in one session, every model takes the slow
# clock-to-output
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
read_db $build/11_final.odb
read_spef $::env(FLOW_OUT)/views/$level.$corner.spef

# Time the built tree from constraints without the input driver, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(FLOW_MODEL_NAME) -cell_name $level $::env(FLOW_MODEL_LIB)
puts "timing model: $::env(FLOW_MODEL_LIB)"
