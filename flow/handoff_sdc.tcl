# Mode constraints of a routed level

source flow/common.tcl
source $::env(FLOW_HANDOFF_SETTINGS)
load_corners $::env(FLOW_HANDOFF_STAGE)

# Read the one extraction at every corner, as the final stage does
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FLOW_HANDOFF_SPEF)
}

# Time the built tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(FLOW_HANDOFF_SDC)
puts "handoff: $::env(FLOW_HANDOFF_SDC)"
