# Top timing and floorplan report after placement

source flow/common.tcl
load_stage 6_detail_place
read_constraints
set_layers

set reports $build/reports
file mkdir $reports
# Stop on a gap in the constraints. The timer also notes here that the straps and the tied links of the
# first tiles reach inside a timing model, which is expected at the top and is not a gap, and lists the
# spare flops, whose clock pins are tied low, as unclocked; a list of spares alone is not a gap either.
check_setup -verbose > $reports/check_setup.rpt
set lines [split [string trim [exec cat $reports/check_setup.rpt]] \n]
set spare_clocks [llength [lsearch -all -regexp $lines {^\s+spare_\d+_dffhqn_\d+/CLK$}]]
set gaps [lsearch -all -inline -not -regexp $lines {^$|STA-3793|^\s+spare_\d+_dffhqn_\d+/CLK$}]
set gaps [lsearch -all -inline -not -exact $gaps "Warning: There are $spare_clocks unclocked register/latch pins."]
if {[llength $gaps]} {
    puts [join [lrange $gaps 0 19] \n]
    error "constraints: check_setup reports gaps, see $reports/check_setup.rpt"
}
puts "constraints: check_setup is clean but for tied model inputs and $spare_clocks spare flops"

# Write the netlist and the parasitic estimate for flat timing with the tiles
write_verilog $build/6_detail_place.v
estimate_parasitics -placement -spef_file $build/6_detail_place.spef

# Paths at the slow corner, ideal clocks, tiles by their placed timing model
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.rpt

# Count cells by kind and threshold flavour
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set counts [dict create L 0 R 0 SL 0]
set kinds [dict create register 0 clock_gate 0 buffer 0 tap 0 other 0]
set total 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr kinds tap
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        dict incr kinds register
    } elseif {[string match ICG* $name]} {
        dict incr kinds clock_gate
    } elseif {[string match BUF* $name]} {
        dict incr kinds buffer
    } else {
        dict incr kinds other
    }
}

# Utilization by the project's measure: the top's own cells, the SRAMs and the tile footprints over the core
set die [$block getDieArea]
set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary [format "die_um %.3f %.3f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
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
puts $summary [format "utilization %.1f%%" [expr {100 * ([cell_area] + $macro_area) / [core_area]}]]
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" [core_area]]
close $summary
puts [exec cat $reports/summary.txt]

# Stop if SLVT passes its share
if {[dict get $counts SL] > $max_slvt_share * $total} {
    error [format "SLVT is %.1f%% of the cells, over the %.0f%% allowed" [expr {100.0 * [dict get $counts SL] / $total}] [expr {100 * $max_slvt_share}]]
}
