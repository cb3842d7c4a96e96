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

# Count the flops of one chain inside a hardened block, from the block's netlist, in which each chain
# takes an equal share of the scan flops
proc block_chain_length {} {
    if {![info exists ::block_chain_flops]} {
        set text [exec cat $::env(FLOW_TILE_NETLIST)]
        set ::block_chain_flops [regexp -all -line {^\s*SDFH\w+\s} $text]
        if {$::block_chain_flops == 0} {
            error "scan stitch: $::env(FLOW_TILE_NETLIST) has no scan flops"
        }
    }
    expr {$::block_chain_flops / $::tile_scan_chains}
}

# Group the chains by clock. An entry {clock bit} runs from scan_in[bit] to scan_out[bit]. An entry
# {clock bit instance pin} continues the chain of a block, whose scan output pin it starts from, on to
# scan_out[bit], so it takes that many fewer flops here. The block's scan input keeps its port, as in the
# RTL, so that the block's pins stay equal to the synthesized netlist.
set chains_of_clock {}
foreach entry $scan_chains {
    lassign $entry clock port_bit instance pin
    set inside 0
    set target ""
    if {$instance ne ""} {
        set inside [block_chain_length]
        set target [[$block findInst $instance] findITerm $pin]
        if {$target eq "NULL"} {
            error "scan stitch: no pin $instance/$pin"
        }
        lassign [[$block findInst $instance] getLocation] x y
    } else {
        set bterm [$block findBTerm "scan_out\[$port_bit\]"]
        lassign [$bterm getFirstPinLocation] valid x y
    }
    dict lappend chains_of_clock $clock [list $port_bit $inside $target $y]
}

set stitched 0
set lengths {}
dict for {clock chains} $chains_of_clock {
    set flops {}
    foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
        set db_inst [$block findInst [get_full_name $inst]]
        if {[string match SDFH* [[$db_inst getMaster] getName]]} {
            lappend flops $db_inst
        }
    }
    set ordered [serpentine $flops]
    set count [llength $ordered]

    # Share the flops so that every chain, with what it carries through a block, is equally long. The
    # serpentine runs south to north, so the chains take their stretches in the order of their ends.
    set chains [lsort -real -index 3 $chains]
    set inside_total 0
    foreach chain $chains {
        incr inside_total [lindex $chain 1]
    }
    set total [expr {$count + $inside_total}]
    set first 0
    set carried 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] bit inside target
        set carried [expr {$carried + $inside}]
        set end [expr {($index + 1) * $total / [llength $chains] - $carried}]
        if {$index == [llength $chains] - 1} {
            set end $count
        }
        set members [lrange $ordered $first [expr {$end - 1}]]
        set first $end
        if {[llength $members] == 0} {
            error "scan stitch: chain $bit gets no flops of $clock"
        }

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

        # Start from the port, or from the scan output of the block that the chain runs through first. The
        # block's pin gets a net of its own, because its old net carries the port's name and would then
        # stand for the port in the netlist beside the port's new driver.
        if {$target ne ""} {
            set previous [odb::dbNet_create $block "[[$target getInst] getName]_[string map {[ _ ] {}} [[$target getMTerm] getName]]"]
            $target disconnect
            $target connect $previous
        } else {
            set previous [net_of_port "scan_in\[$bit\]"]
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_port "scan_out\[$bit\]" $bit $previous
        set starting ""
        if {$target ne ""} {
            set starting "after [[$target getInst] getName]/[[$target getMTerm] getName] with $inside flops, "
        }
        puts "chain $bit on $clock: ${starting}[llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName], out through scan_out_gate_$bit"
        lappend lengths [expr {[llength $members] + $inside}]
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
