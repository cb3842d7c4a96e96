# Global routing and repair

source flow/common.tcl
source flow/corners.tcl
load_corners 7_clock_tree
read_tree_constraints
free_scan_enable
set_estimate_rc
set_layers
apply_tool_options

set reports $build/reports
file mkdir $reports

# Route on M2 to M6
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_corners "global route, before repair"

# Repair on the routed estimates, then route the nets that moved
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route, after repair"
report_clock_skew
save_stage 8_global_route
