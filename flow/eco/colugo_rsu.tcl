# Top engineering change on the routed release

source flow/common.tcl
source flow/top/back_end.tcl
source flow/eco/patch.tcl
source flow/eco/spares.tcl
read_corner_libraries
read_db $::env(FLOW_START)
set_layers
apply_tool_options

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Time the start on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_tree_constraints
free_scan_enable
report_corners "eco, start"

# Note where every start cell stands, to check at the end that none moved
set start_places [dict create]
set start_fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr start_fillers
        continue
    }
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_places] cells and $start_fillers fillers at the start"

# Open the edit session of the layout tool before the edits
if {![info exists ::env(FLOW_ROUTED_REPAIR)] || $::env(FLOW_ROUTED_REPAIR) eq ""} {
    error "eco: no hook for routed edits is given"
}
source $::env(FLOW_ROUTED_REPAIR)
begin_routed_edits

# Add spare clusters in the west band, the four bank gaps and the east band beside banks 6 and 7, and in the
# south and north bands, in the rows that the floorplan leaves free there
set strips {
    {2.160 12.960 33.696 262.440}
    {72.684 12.960 83.484 262.440} {150.876 12.960 161.676 262.440}
    {229.068 12.960 239.868 262.440} {307.260 12.960 318.060 262.440}
    {334.780 12.960 365.580 262.440}
}
set bands {{2.160 2.160 365.580 12.960} {2.160 262.440 365.580 274.860}}
set spares [add_spares spare_ {30 50} $strips $spare_mix]
incr spares [add_spares spare_ {60 20} $bands $spare_mix]
puts "eco: $spares spare and tie cells added"

# Apply the functional patch and sweep the gates that lost their loads
source $::env(FLOW_ECO_PATCH)
set swept [eco_sweep]
puts "eco: [llength $::eco_added_cells] cells added, [llength $::eco_moved_pins] register inputs moved, [llength $swept] dead cells removed"
set report [open $reports/eco_patch.txt w]
foreach inst $::eco_added_cells {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach iterm $::eco_moved_pins {
    puts $report "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [[$iterm getNet] getName]"
}
foreach name $swept {
    puts $report "removed $name"
}
close $report

# Lock every start cell and spare, so that only the patch's cells are placed; fillers give way
set patch_cells [lmap inst $::eco_added_cells { $inst getName }]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst getName] ni $patch_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
eco_seed_locations $::eco_added_cells

# Place, route and extract the edits
finish_routed_edits
read_tree_constraints
free_scan_enable
report_corners "eco, after the patch"
save_stage 13_eco_patch

# Repair setup and hold where the change asks, with the start cells still locked
repair_hold repair_on_routes
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Lay the fillers again, which the edits took out
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose

# Count the markers that the router's own check still finds
detailed_route -check_only -output_drc $reports/eco_check.rpt -verbose 0
set markers [expr {[file exists $reports/eco_check.rpt] ? [regexp -all {violation type} [exec cat $reports/eco_check.rpt]] : 0}]
puts "eco: $markers markers left"
if {$markers > 0} {
    error "eco: $markers markers left, see $reports/eco_check.rpt"
}

# Check that no start cell moved, and count those that repair resized; fillers may have made room
set moved 0
set resized 0
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $swept} {
            puts "eco: start cell $name is gone"
            incr moved
        }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        puts "eco: start cell $name moved from [lrange $place 0 2] to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne [lindex $place 3]} {
        puts "eco: start cell $name resized from [lindex $place 3] to [[$inst getMaster] getName]"
        incr resized
    }
}
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "eco: $moved start cells moved or lost, $resized resized; fillers $start_fillers at the start, $fillers now"
if {$moved > 0} {
    error "eco: start cells moved"
}

save_stage 13_eco
