# Scan stitch by location

source flow/common.tcl
load_stage 4_global_place
read_constraints
set_layers

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set band_height [expr {round($scan_band_um * $units)}]

# Order flops in a serpentine of horizontal bands, south to north
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $::band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 1 [lsort -index 2 $keyed]]
    lmap item [lsort -integer -index 0 $ordered] { lindex $item 3 }
}

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Remove what only drove a net that lost its loads, such as the tie cells of the scan outputs in the RTL
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set live 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                set live 1
            }
        }
        if {$live} continue
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_driver $input
    }
}

# Drive a scan output from the last flop of its chain, in place of the constant of the RTL. The flop is
# gated with scan_en, because a chain may end on a register without reset and the port must not be
# unknown after reset in functional mode. The gate sits at the port and is kept from repair.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan stitch: the design has no scan_en net"
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc drive_port {name bit net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        remove_dead_driver $old
    }

    set gate [odb::dbInst_create $::block $::gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $::scan_enable
    set output [odb::dbNet_create $::block "scan_out_gated_$bit"]
    [$gate findITerm Y] connect $output

    # Drive the port through a buffer, as every switching port must be
    set buffer [odb::dbInst_create $::block $::buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $output
    set port_net [odb::dbNet_create $::block "scan_out_port_$bit"]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net

    # Place it at the port, inside the core
    lassign [$bterm getFirstPinLocation] valid x y
    if {!$valid} {
        error "scan stitch: port $name has no pin"
    }
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - [$::gate_master getWidth]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - [$::gate_master getHeight]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells "scan_out_gate_$bit"]
    set_dont_touch [get_cells "scan_out_buffer_$bit"]
}

# Group the scan flops by the clock that reaches them
set chains_of_clock {}
foreach entry $scan_chains {
    lassign $entry clock port_bit
    dict lappend chains_of_clock $clock $port_bit
}
set stitched 0
set lengths {}
dict for {clock bits} $chains_of_clock {
    set flops {}
    foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
        set db_inst [$block findInst [get_full_name $inst]]
        if {[string match SDFH* [[$db_inst getMaster] getName]]} {
            lappend flops $db_inst
        }
    }
    set ordered [serpentine $flops]
    set count [llength $ordered]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $ordered $first $last]

        # Keep a synchronizer's first stage off the end of a chain
        set tail [lindex $members end]
        if {[string match *sync_stage1* [$tail getName]]} {
            for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
                if {![string match *sync_stage1* [[lindex $members $i] getName]]} break
            }
            set swap [lindex $members $i]
            lset members $i $tail
            lset members end $swap
        }

        set bit [lindex $bits $chain]
        set previous [net_of_port "scan_in\[$bit\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_port "scan_out\[$bit\]" $bit $previous
        puts "chain $bit on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName], out through scan_out_gate_$bit"
        lappend lengths [llength $members]
        incr stitched [llength $members]
    }
}

# Stop on a scan flop left out of every chain
set open {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    error "scan stitch: [llength $open] scan flops are on no chain, such as [lindex $open 0]"
}
check_constraints $build/5_scan_stitch.check_setup.rpt
puts "stitched $stitched flops into [llength $lengths] chains of [join $lengths {, }]"
save_stage 5_scan_stitch
write_verilog $build/5_scan_stitch.v
