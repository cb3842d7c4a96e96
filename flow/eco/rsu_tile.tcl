# Tile ECO: spare cells on release 1.1's routed tile

source flow/common.tcl
source flow/eco/spares.tcl
source $::env(FLOW_ECO_EDITS)
read_libraries
read_db $::env(FLOW_ECO_START)
set_layers

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set start_cells [llength [$block getInsts]]

# Open an incremental route, so that its end routes only the nets that the spares bring
global_route -start_incremental

# Put 2 x 8 clusters over the core, about 18.4 um apart across the tile and 14.7 um along it
set core [$block getCoreArea]
set core_region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $units}}]
add_spares spare_ {18.4 14.7} [list $core_region] $spare_mix

# Fill the gaps beside the spares before routing, because a decap placed after it can meet a wire on M1
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength [$block getInsts]] instances, $start_cells at the start"
save_stage eco_1_spares

# Route the tie nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
set tie_nets 0
set routed 0
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    incr tie_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "eco: $routed of $tie_nets tie nets routed"
if {$routed != $tie_nets} {
    error "eco: [expr {$tie_nets - $routed}] tie nets have no wires"
}

# Stop on an open wire, a marker of the router's check or an illegal placement
set faults [count_wiring_faults]
puts "eco: $faults wiring faults"
detailed_route -check_only -output_drc $reports/eco_route_check.rpt -verbose 0
set markers [expr {[file exists $reports/eco_route_check.rpt] ? [regexp -all {violation type} [exec cat $reports/eco_route_check.rpt]] : 0}]
puts "eco: $markers markers left"
if {$faults > 0 || $markers > 0} {
    error "eco: $faults wiring faults and $markers router markers, see $reports/eco_route_check.rpt"
}
check_placement -verbose

# Save under the name that the final stage reads
save_stage 10_detail_route
