# Functional patch commands

# The patch file from scripts/eco_patch.py calls these. Names are those of the layout database.
set eco_added_cells {}
set eco_moved_pins {}
set eco_old_nets {}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    return $net
}

proc eco_add_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master in the libraries"
    }
    lappend ::eco_added_cells [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc eco_add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    $iterm connect [eco_find_net $net]
}

# Move an endpoint to its new logic and remember the net that it leaves
proc eco_move_pin {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_old_nets $old
    }
    $iterm disconnect
    $iterm connect [eco_find_net $net]
    lappend ::eco_moved_pins $iterm
}

# Remove the gates that drive nothing any more, from the nets that the endpoints left back to registers,
# ports and macros. Cells that sign-off or the tree must keep (dont_touch, clock tree) stay.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set removed {}
    set queue [lmap net $::eco_old_nets { $net getName }]
    while {[llength $queue] > 0} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
        if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE)} [$master getName]]} continue
        set busy 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
    return $removed
}

# Put each new cell at the middle of the placed pins that it drives, or of all the pins that it connects to
# where it drives none, for the legalizer to start from. A gate in front of a register then starts beside it.
proc eco_seed_locations {cells} {
    foreach inst $cells {
        set xs {}
        set ys {}
        foreach wanted {loads all} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {$wanted eq "loads" && ![$iterm isOutputSignal]} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
                    if {$wanted eq "loads" && [$other isOutputSignal]} continue
                    lassign [$other getAvgXY] ok x y
                    if {$ok} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] > 0} break
        }
        if {[llength $xs] == 0} {
            error "eco: [$inst getName] has no placed neighbour to start from"
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Put a gate in front of an endpoint: the endpoint takes the gate's output, and its old net feeds the gate
proc eco_insert_before {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_find_net $net]
    lappend ::eco_moved_pins $iterm
}

# Connect a pin to the copy of a net whose driver stands nearest to an instance. A net that the repair
# buffered has several copies of one signal, and the nearest keeps the new wire short.
proc eco_connect_nearest {inst pin near nets} {
    lassign [[eco_find_inst $near] getLocation] x y
    set best ""
    set best_distance ""
    foreach name $nets {
        set net [eco_find_net $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok driver_x driver_y
            if {!$ok} continue
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no placed driver among the copies of a net for $inst/$pin"
    }
    eco_connect $inst $pin $best
    puts [format "eco: %s/%s takes %s, whose driver is %.1f um from %s" $inst $pin $best \
        [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}] $near]
}
