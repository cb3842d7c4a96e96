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

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 6_detail_place
