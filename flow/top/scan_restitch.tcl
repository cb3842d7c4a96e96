# Scan restitch by clock-tree leaf

# Reorder each clk chain of the top inside itself, so that the flops under one leaf net of the tree follow
# each other and a shift hop rarely crosses the skew between two leaves. A chain keeps its flops, so the
# lengths stay as stitched. It starts at the flop nearest its head and ends at the flop nearest its scan
# output gate. In between it takes its leaves, and the flops under each leaf, in a short path of their
# positions, since an order by chain index alone left long hops from one leaf group to the next.

# Loads that a net reaches through buffers
proc restitch_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                continue
            }
            lappend loads $iterm
        }
    }
    return $loads
}

# The one scan input or scan output gate that a chain net leads to
proc restitch_successor {net} {
    set found {}
    foreach iterm [restitch_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) ||
            ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "scan restitch: net [$net getName] leads to [llength $found] scan inputs"
    }
    lindex $found 0
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_changes {flops} {
    set changes 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flop of a list nearest a point
proc nearest {insts point} {
    set best ""
    foreach inst $insts {
        set length [distance [dict get $::restitch_spots $inst] $point]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    return $best
}

# Wire of the hops from a head point through the flops to an end point, in um
proc hop_wire {start flops finish} {
    set total 0
    set previous $start
    foreach inst $flops {
        set spot [dict get $::restitch_spots $inst]
        incr total [distance $previous $spot]
        set previous $spot
    }
    incr total [distance $previous $finish]
    expr {double($total) / [[ord::get_db_block] getDefUnits]}
}

# Short open path through points from the first to the last, both fixed: nearest neighbour, then 2-opt.
# Returns the indices of the points in path order.
proc short_path {points} {
    set count [llength $points]
    set last [expr {$count - 1}]
    set path {0}
    set open {}
    for {set index 1} {$index < $last} {incr index} {
        lappend open $index
    }
    while {[llength $open]} {
        set here [lindex $points [lindex $path end]]
        set best 0
        set best_length [distance $here [lindex $points [lindex $open 0]]]
        for {set slot 1} {$slot < [llength $open]} {incr slot} {
            set length [distance $here [lindex $points [lindex $open $slot]]]
            if {$length < $best_length} {
                set best $slot
                set best_length $length
            }
        }
        lappend path [lindex $open $best]
        set open [lreplace $open $best $best]
    }
    if {$last > 0} {
        lappend path $last
    }

    # Reverse a stretch while that shortens the path
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $points [lindex $path $i]]
            set b [lindex $points [lindex $path [expr {$i + 1}]]]
            set ab [distance $a $b]
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set c [lindex $points [lindex $path $j]]
                set d [lindex $points [lindex $path [expr {$j + 1}]]]
                if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set b $c
                    set ab [distance $a $b]
                    set improved 1
                }
            }
        }
    }
    return $path
}

set restitch_block [ord::get_db_block]

# Collect the registers of clk, so that a chain that holds another clock's flop stops the flow
set clock_flops [dict create]
foreach cell [get_cells [all_registers -clock clk -edge_triggered]] {
    dict set clock_flops [$restitch_block findInst [get_full_name $cell]] 1
}

set old_nets {}
set flop_total 0
set before_total 0
set after_total 0
set wire_before_total 0.0
set wire_after_total 0.0
foreach entry $scan_chains {
    lassign $entry clock bit instance pin
    if {$clock ne "clk"} continue

    # Trace the chain from the tile's scan output, or from the buffer of the scan input port
    if {$instance ne ""} {
        set source [[$restitch_block findInst $instance] findITerm $pin]
    } else {
        set port_net [[$restitch_block findBTerm "scan_in\[$bit\]"] getNet]
        set port_loads [$port_net getITerms]
        set port_buffer [[lindex $port_loads 0] getInst]
        if {[llength $port_loads] != 1 || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
            error "scan restitch: scan_in\[$bit\] drives no single port buffer"
        }
        set source [$port_buffer findITerm Y]
    }
    set head [$source getNet]
    set flops {}
    set iterm [restitch_successor $head]
    while {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
        set iterm [restitch_successor [[[$iterm getInst] findITerm QN] getNet]]
    }
    set gate [$iterm getInst]
    if {[$gate getName] ne "scan_out_gate_$bit"} {
        error "scan restitch: chain $bit ends on [$gate getName]"
    }
    if {[llength $flops] < 3} continue
    foreach inst $flops {
        if {![dict exists $clock_flops $inst]} {
            error "scan restitch: chain $bit holds [$inst getName], which is not a register of clk"
        }
    }

    # Note where the flops, the head and the scan output gate sit
    set restitch_spots [dict create]
    foreach inst $flops {
        dict set restitch_spots $inst [center [$inst getBBox]]
    }
    set start [center [$source getBBox]]
    set finish [center [$gate getBBox]]

    # Pick the first flop nearest the head and the last nearest the gate. The last is never a
    # synchronizer's first stage, and lies under another leaf than the first wherever the chain allows.
    set first [nearest $flops $start]
    set ends {}
    set other_leaf {}
    foreach inst $flops {
        if {$inst eq $first || [string match *sync_stage1* [$inst getName]]} continue
        lappend ends $inst
        if {[leaf_of $inst] ne [leaf_of $first]} {
            lappend other_leaf $inst
        }
    }
    if {![llength $ends]} {
        error "scan restitch: chain $bit has no flop to end on"
    }
    set last [nearest [expr {[llength $other_leaf] ? $other_leaf : $ends}] $finish]

    # Group the flops by leaf. The last flop keeps a group of its own if it shares the first one's leaf.
    set groups [dict create]
    foreach inst $flops {
        if {$inst ne $last} {
            dict lappend groups [leaf_of $inst] $inst
        }
    }
    set first_leaf [leaf_of $first]
    set last_leaf [leaf_of $last]
    if {$last_leaf eq $first_leaf} {
        set last_leaf "$last_leaf (end)"
    }
    dict lappend groups $last_leaf $last

    # Walk the leaves from the first one's to the last one's, each taken at the mean place of its flops
    set leaves [list $first_leaf]
    foreach leaf [dict keys $groups] {
        if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
            lappend leaves $leaf
        }
    }
    lappend leaves $last_leaf
    set points {}
    foreach leaf $leaves {
        set members [dict get $groups $leaf]
        set x 0
        set y 0
        foreach inst $members {
            lassign [dict get $restitch_spots $inst] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set tour {}
    foreach index [short_path $points] {
        lappend tour [lindex $leaves $index] [lindex $points $index]
    }

    # Walk the flops of each leaf, entering by the one nearest the flop before and leaving by the one
    # nearest the next leaf
    set order {}
    set previous_spot $start
    set position 0
    foreach {leaf spot} $tour {
        set members [dict get $groups $leaf]
        if {$position == [llength $tour] - 2} {
            set leaving $last
        } else {
            set leaving ""
        }
        if {$position == 0} {
            set entering $first
        } elseif {[llength $members] == 1} {
            set entering [lindex $members 0]
        } else {
            set entering [nearest [lsearch -all -inline -not -exact $members $leaving] $previous_spot]
        }
        set rest [lsearch -all -inline -not -exact $members $entering]
        if {$leaving eq ""} {
            set leaving [expr {[llength $rest] ? [nearest $rest [lindex $tour [expr {$position + 3}]]] : $entering}]
        }
        set walk [list $entering]
        foreach inst $rest {
            if {$inst ne $leaving} {
                lappend walk $inst
            }
        }
        if {$leaving ne $entering} {
            lappend walk $leaving
        }
        set walk_points [lmap inst $walk { dict get $restitch_spots $inst }]
        foreach index [short_path $walk_points] {
            lappend order [lindex $walk $index]
        }
        set previous_spot [dict get $restitch_spots $leaving]
        incr position 2
    }
    if {[llength $order] != [llength $flops] || [lindex $order 0] ne $first || [lindex $order end] ne $last} {
        error "scan restitch: chain $bit lost flops in the new order"
    }

    # Reconnect each scan input, and the scan output gate, whose place in the chain changed
    set stitched_next [dict create]
    set key head
    foreach inst $flops {
        dict set stitched_next $key $inst
        set key $inst
    }
    dict set stitched_next $key gate
    set previous $head
    set key head
    foreach inst [concat $order gate] {
        if {[dict get $stitched_next $key] ne $inst} {
            if {$inst eq "gate"} {
                # Free the gate, kept from repair, just for the move
                set input [$gate findITerm A]
                $gate setDoNotTouch 0
            } else {
                set input [$inst findITerm SI]
            }
            lappend old_nets [[$input getNet] getName]
            $input disconnect
            $input connect $previous
            if {$inst eq "gate"} {
                $gate setDoNotTouch 1
            }
        }
        if {$inst ne "gate"} {
            set previous [[$inst findITerm QN] getNet]
        }
        set key $inst
    }

    set count [llength $flops]
    set before [leaf_changes $flops]
    set after [leaf_changes $order]
    set wire_before [hop_wire $start $flops $finish]
    set wire_after [hop_wire $start $order $finish]
    set units [expr {double([$restitch_block getDefUnits])}]
    puts [format "scan restitch: chain %d, %d flops on %d leaves, leaf changes %d before and %d after, hop wire %.0f um before and %.0f um after, ends %.1f and %.1f um from head and gate (%.1f and %.1f before)" \
        $bit $count [llength [lsort -unique [lmap inst $flops { leaf_of $inst }]]] $before $after $wire_before $wire_after \
        [expr {[distance $start [dict get $restitch_spots $first]] / $units}] \
        [expr {[distance [dict get $restitch_spots $last] $finish] / $units}] \
        [expr {[distance $start [dict get $restitch_spots [lindex $flops 0]]] / $units}] \
        [expr {[distance [dict get $restitch_spots [lindex $flops end]] $finish] / $units}]]
    incr flop_total $count
    incr before_total $before
    incr after_total $after
    set wire_before_total [expr {$wire_before_total + $wire_before}]
    set wire_after_total [expr {$wire_after_total + $wire_after}]
}

# Remove the buffers that drove only an old scan hop. Nets go by name, since a net can be reached twice
# after it was destroyed.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$restitch_block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loaded || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}
puts [format "scan restitch: %d flops, leaf changes %d before and %d after, hop wire %.0f um before and %.0f um after, %d buffers removed" \
    $flop_total $before_total $after_total $wire_before_total $wire_after_total $removed]
