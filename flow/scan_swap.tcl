# Scan flop swap

source flow/common.tcl
load_stage 1_floorplan

# Swap every flop for the scan flop of the same drive. The scan flop has the same clock, data and inverted
# output, and its scan input stays open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Stop on any flop that has no scan twin
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] flops or latches without a scan twin, such as [lindex $plain 0]"
}

puts "swapped $swapped flops for scan flops"
puts [format "utilization %.1f%% (cells %.1f um2 over core %.1f um2)" \
    [expr {100 * [cell_area] / [core_area]}] [cell_area] [core_area]]
save_stage 2_scan_swap
