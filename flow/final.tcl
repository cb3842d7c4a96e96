# Final database, parasitics and reports

source flow/common.tcl
source flow/corners.tcl
load_corners 10_detail_route
global_connect

set out $::env(FLOW_OUT)
set views $out/views
set reports $out/reports
file mkdir $views $reports

# Write the layout before extraction, which drops the router's patches
save_stage 11_final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $views/$level.v

# Fill every stripe track with grounded wire for extraction only, so that the tile's wires beside a stripe
# carry the capacitance of the top's wires in it
set block [ord::get_db_block]
if {[info exists stripe_layer]} {
    set layer [[ord::get_db_tech] findLayer $stripe_layer]
    set grid [[$block findTrackGrid $layer] getGridY]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set half_width [expr {[$layer getWidth] / 2}]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set filled 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        foreach y $grid {
            if {$y <= [$box yMin] || $y >= [$box yMax]} continue
            odb::dbSBox_create $swire $layer [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}] STRIPE
            incr filled
        }
    }
    puts "final: $filled stripe tracks filled with grounded $stripe_layer for extraction"
}

# Extract once. The kit has one set of rules, so the three corners get the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $views/$level.$corner.spef
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $views/$level.SS.spef
}

# Time the functional mode on the extracted wires
read_tree_constraints
write_sdc $views/$level.func.sdc
report_corners "final, func"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

# Find the slowest clock edge at a register, typical corner
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -corner typical -digits 3 $pin}
    foreach value [regexp -all -inline {\d+\.\d+} $text] {
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "final: clock pin slew at typical at most %.1f ps (%s)" $worst_slew $worst_pin]

# Count cells, flavours and area
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set summary [open $reports/summary.txt w]
puts $summary "cells $cells"
dict for {flavour count} $counts {
    puts $summary [format "flavour_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "utilization %.1f%%" [expr {100 * [cell_area] / [core_area]}]]
puts $summary [format "clock_pin_slew_typical_ps %.1f" $worst_slew]
close $summary
puts [exec cat $reports/summary.txt]
