# Timing report after placement

source flow/common.tcl
load_stage 6_detail_place
read_constraints
set_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# Stop on a gap in the constraints
check_constraints $reports/check_setup.rpt

# Paths at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1 > $reports/register_paths.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 20 -format end > $reports/input_ends.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 20 -format end > $reports/output_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.rpt

# Count cells by kind and threshold flavour
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set kinds [dict create register 0 clock_gate 0 buffer 0 tap 0 other 0]
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master]} {
        dict incr kinds tap
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict incr kinds register
    } elseif {[string match ICG* $master]} {
        dict incr kinds clock_gate
    } elseif {[string match BUF* $master]} {
        dict incr kinds buffer
    } else {
        dict incr kinds other
    }
}

set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary "failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "cells $total"
dict for {kind count} $kinds {
    puts $summary "cells_$kind $count"
}
dict for {flavour count} $counts {
    puts $summary [format "flavour_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "utilization %.1f%%" [expr {100 * [cell_area] / [core_area]}]]
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "core_area_um2 %.1f" [core_area]]
close $summary
puts [exec cat $reports/summary.txt]

# Stop if SLVT passes its share
if {[dict get $counts SL] > $max_slvt_share * $total} {
    error [format "SLVT is %.1f%% of the cells, over the %.0f%% allowed" [expr {100.0 * [dict get $counts SL] / $total}] [expr {100 * $max_slvt_share}]]
}
