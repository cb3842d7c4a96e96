# Top global routing and repair

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 7_clock_tree
set_estimate_rc
set_layers
keep_clock_layers
apply_tool_options
source_repair_hooks

# Read the constraints on wire estimates. The port budgets take as reference the register nearest the mean
# arrival when they are read, and on a session without parasitics that register can lie far from it.
estimate_parasitics -placement
read_tree_constraints
free_scan_enable

set reports $build/reports
file mkdir $reports

# Route on M2 to M7. The tiles block M1 to M5 and M6 outside their stripes, and the SRAMs M1 to M4, so top wires
# cross a tile on M7 or in its M6 stripes.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/congestion.rpt
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
read_tree_constraints
free_scan_enable
report_corners "global route, before repair"

# Repair on the routed estimates, then route the nets that moved
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold {repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options} 0
set congestion $reports/congestion_after_repair.rpt
file delete -force $congestion
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# Route every net again where the incremental route left gcell edges over capacity
proc overflow {report} {
    expr {[file exists $report] ? [regexp -all {violation type} [exec cat $report]] : 0}
}
if {[overflow $congestion] > 0} {
    puts "global route: [overflow $congestion] gcell edges over capacity after the incremental route, routing again"
    file delete -force $congestion

    # Drop the incremental route's markers first: a route that stores none would write them again
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_report_file $congestion
}

estimate_parasitics -global_routing
read_tree_constraints
free_scan_enable
report_corners "global route, after repair"
report_clock_skew

# Stop on any gcell edge over its adjusted capacity, so that detailed routing starts from a clean route
puts "global route: [overflow $congestion] gcell edges over capacity after repair"
if {[overflow $congestion] > 0} {
    error "global route: [overflow $congestion] gcell edges over capacity, see $congestion"
}
save_stage 8_global_route
