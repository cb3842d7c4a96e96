# Top repair on extracted wires

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 10_detail_route
set_layers
keep_clock_layers
apply_tool_options

set reports $build/reports
file mkdir $reports

# Extract before the constraints are read, as sign-off does, so that the port budgets take their reference
# register on the real wires
extract_for_timing
read_tree_constraints
free_scan_enable
report_corners "routed repair, before"

# Take the routed edits and the repair from the layout tool's hooks in the tools folder
source_repair_hooks

# Even out the tile clock pins and the SRAM gates' taps again on the extracted wires, which move the pins by up to
# 25 ps against the placement's estimates that the tree was built on
begin_routed_edits
set tiles [instances_of $tile_master]
set edited [even_tile_pins $tiles routed {}]

set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni [list $tile_master $sram_master]} {
        lappend registers $pin
    }
}
set target [expr {[lindex [spread $registers] 0] - $sram_tap_lead}]
foreach sram [instances_of $sram_master] {
    set gate [sram_gate $sram]
    set before [arrival [$sram getName]/clk]
    if {abs($before - $target) <= $sram_tap_tolerance} continue
    unset_dont_touch [get_cells [$gate getName]]
    set best [[$gate getMaster] getName]
    set best_error [expr {abs($before - $target)}]
    foreach cell $sram_gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {abs([arrival [$sram getName]/clk] - $target)}]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $best]
    lappend edited $gate
    puts [format "routed repair: %s clock %.1f ps from the tap's aim, now %.1f ps with a %s" [$sram getName] \
        [expr {abs($before - $target)}] $best_error $best]
}
foreach buffer $edited {
    set_dont_touch [get_cells [$buffer getName]]
}
finish_routed_edits
read_tree_constraints
free_scan_enable
report_corners "routed repair, after the clock edits"

# Repair setup and hold and reroute
lower_input_minimum
free_tile_scan_outputs
repair_hold repair_on_routes

# Fill the gaps that the edits and the repair left in the rows, since a gap cuts the n-well off its taps.
# Plain fillers have nothing on M1 but the rails, so they meet no routed wire.
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose

extract_for_timing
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
