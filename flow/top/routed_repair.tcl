# Top repair on extracted wires

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 10_detail_route
set_layers
apply_tool_options

set reports $build/reports
file mkdir $reports

# Extract before the constraints are read, as sign-off does, so that the port budgets take their reference
# register on the real wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_tree_constraints
free_scan_enable
report_corners "routed repair, before"

# Repair and reroute with the layout tool's own routed repair, where the tools folder gives one
if {[info exists ::env(FLOW_ROUTED_REPAIR)] && $::env(FLOW_ROUTED_REPAIR) ne ""} {
    source $::env(FLOW_ROUTED_REPAIR)
} else {
    puts "routed repair: none given, the layout stays as routed"
}
check_placement -verbose

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_tree_constraints
free_scan_enable
report_corners "routed repair, after"

# Count the markers that the router's own check still finds
detailed_route -check_only -output_drc $reports/routed_repair_check.rpt -verbose 0
set markers [expr {[file exists $reports/routed_repair_check.rpt] ? [regexp -all {violation type} [exec cat $reports/routed_repair_check.rpt]] : 0}]
puts "routed repair: $markers markers left"
if {$markers > 0} {
    error "routed repair: $markers markers left, see $reports/routed_repair_check.rpt"
}
save_stage 11_routed_repair
