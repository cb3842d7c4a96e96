# Top detailed routing

source flow/common.tcl
source flow/top/back_end.tcl
load_stage 9_fill
set_layers
keep_clock_layers

set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Stop on a net left without wires
if {![grt::have_detailed_routes]} {
    error "detailed route: some nets have no wires"
}

# Count the markers that the router's own check still finds
detailed_route -check_only -output_drc $reports/route_check.rpt -verbose 0
set markers [expr {[file exists $reports/route_check.rpt] ? [llength [regexp -all -inline {violation type} [exec cat $reports/route_check.rpt]]] : 0}]
puts "detailed route: $markers markers left"
save_stage 10_detail_route
