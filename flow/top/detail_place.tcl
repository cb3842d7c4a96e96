# Top detailed placement

source flow/common.tcl
load_stage 5_scan_stitch
read_constraints
set_layers
estimate_parasitics -placement

# Repair slew, load and fanout; the scan enable is under case analysis and needs -case_ports to get its tree
repair_design -case_ports
repair_timing -setup

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Follow the scan enable through its buffers and inverters. Every scan flop, clock gate and tile must
# see it true at its enable pin; other logic, such as the reset synchronizers that hold reset off while
# shifting, may take it either way and is only listed.
set block [ord::get_db_block]
proc enable_tree {net depth inverted} {
    set deepest $depth
    set sinks 0
    set wrong 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [enable_tree [$out getNet] [expr {$depth + 1}] [expr {$inverted ^ ($kind eq "INV")}]] below count bad
                    set deepest [expr {max($deepest, $below)}]
                    incr sinks $count
                    incr wrong $bad
                }
            }
        } elseif {([regexp {^(SDF|ICG)} $master] && $pin eq "SE") || ([[$inst getMaster] isBlock] && $pin eq "scan_en")} {
            incr sinks
            incr wrong $inverted
        } else {
            puts "scan_en: logic load [$inst getName]/$pin ($master) sees it [expr {$inverted ? "inverted" : "true"}]"
        }
    }
    list $deepest $sinks $wrong
}
lassign [enable_tree [$block findNet scan_en] 0 0] depth sinks wrong
puts "scan_en: $sinks enable pins behind $depth levels of buffers and inverters"
if {$wrong} {
    error "scan_en: $wrong enable pins see the inverted enable"
}

# Add spare clusters with the design, as release 1.2 patched them in: in the west band, the bank gaps and the
# east band between the bands, and in the south and north bands, on the same grids. The spare script locks
# the placed cells, so that only the spares take free sites.
source flow/eco/spares.tcl
set units [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $units}}] \
    core_left core_bottom core_right core_top
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [[$inst getMaster] getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set tile_boxes [lsort -real -index 1 [lsearch -all -inline -index 0 $macro_boxes $tile_master]]
set sram_boxes [lsort -real -index 1 [lsearch -all -inline -index 0 $macro_boxes $sram_master]]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 2 }]]
set rows_top [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 4 }]]
set tile_lefts [lsort -real -unique [lmap box $tile_boxes { lindex $box 1 }]]
set tile_rights [lsort -real -unique [lmap box $tile_boxes { lindex $box 3 }]]
set sram_lefts [lsort -real -unique [lmap box $sram_boxes { lindex $box 1 }]]
set sram_rights [lsort -real -unique [lmap box $sram_boxes { lindex $box 3 }]]
set strips [list [list $core_left $rows_bottom [lindex $tile_lefts 0] $rows_top]]
foreach right $tile_rights left $sram_lefts {
    lappend strips [list $right $rows_bottom $left $rows_top]
}
lappend strips [list [lindex $sram_rights end] $rows_bottom $core_right $rows_top]
set bands [list [list $core_left $core_bottom $core_right $rows_bottom] [list $core_left $rows_top $core_right $core_top]]
set spares [add_spares spare_ {30 50} $strips $spare_mix]
incr spares [add_spares spare_ {60 20} $bands $spare_mix]
puts "spares: $spares spare and tie cells added"
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 6_detail_place
