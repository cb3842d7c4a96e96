# Top final database, parasitics and reports

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 11_routed_repair
global_connect

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# Write the layout before extraction, which drops the router's patches
save_stage 12_final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/$level.v

# Extract once, since the kit has one set of rules for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$level.spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $out/$level.spef
}

# Time the functional mode on the extracted wires
read_tree_constraints
report_corners "final, func"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

# Hold into the SRAMs at the fast corner
set block [ord::get_db_block]
set sram_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
report_checks -corner fast -path_delay min -to $sram_inputs -group_path_count 10 -digits 1 > $reports/sram_hold_fast.rpt
set sram_hold ""
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($sram_hold eq "" || $slack < $sram_hold)} {
        set sram_hold $slack
    }
}
if {$sram_hold eq ""} {
    error "final: no hold check reaches the SRAM inputs"
}
puts [format "final: hold into the SRAMs at fast %.1f ps over %d pins" $sram_hold [llength $sram_inputs]]

# Clock arrivals of the tile pins, the top's registers and the SRAM taps, at the slow corner without derates
unset_timing_derate
proc spread {pins {property arrival_max_rise}} {
    set values {}
    set sum 0.0
    foreach pin $pins {
        set value [get_property $pin $property]
        lappend values $value
        set sum [expr {$sum + $value}]
    }
    set values [lsort -real $values]
    list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni [list $tile_master $sram_master]} {
        lappend registers $pin
    }
}
lassign [spread $tile_pins] tile_mean tile_low tile_high
lassign [spread $registers] register_mean register_low register_high
lassign [spread $sram_pins] sram_mean sram_low sram_high
puts [format "final: tile clock pins %.1f to %.1f ps (spread %.1f), clk registers %.1f to %.1f ps, SRAM clocks %.1f to %.1f ps\
    (%.1f to %.1f ps ahead of the mean register)" $tile_low $tile_high [expr {$tile_high - $tile_low}] \
    $register_low $register_high $sram_low $sram_high [expr {$register_mean - $sram_high}] [expr {$register_mean - $sram_low}]]

# Take the SRAM clocks' lead at the fast corner too, where it serves the SRAM inputs' hold
set fast_register_mean [lindex [spread $registers arrival_min_rise] 0]
lassign [spread $sram_pins arrival_min_rise] fast_sram_mean fast_sram_low fast_sram_high
puts [format "final: SRAM clocks at fast %.1f to %.1f ps ahead of the mean register" \
    [expr {$fast_register_mean - $fast_sram_high}] [expr {$fast_register_mean - $fast_sram_low}]]
read_tree_constraints

# Show the slowest clock edge at a register or macro at the typical corner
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

# Count cells, flavours and area. Utilization by the project's measure counts the macros too.
set units [expr {double([$block getDefUnits])}]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        continue
    }
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set summary [open $reports/summary.txt w]
puts $summary "cells $cells"
dict for {flavour count} $counts {
    puts $summary [format "flavour_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "utilization %.1f%%" [expr {100 * ([cell_area] + $macro_area) / [core_area]}]]
puts $summary [format "tile_clock_pin_spread_ps %.1f" [expr {$tile_high - $tile_low}]]
puts $summary [format "sram_clock_lead_ps %.1f %.1f" [expr {$register_mean - $sram_high}] [expr {$register_mean - $sram_low}]]
puts $summary [format "sram_clock_lead_fast_ps %.1f %.1f" [expr {$fast_register_mean - $fast_sram_high}] \
    [expr {$fast_register_mean - $fast_sram_low}]]
puts $summary [format "sram_hold_fast_ps %.1f" $sram_hold]
puts $summary [format "clock_pin_slew_typical_ps %.1f" $worst_slew]
close $summary
puts [exec cat $reports/summary.txt]
