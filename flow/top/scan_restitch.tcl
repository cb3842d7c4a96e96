# Scan restitch by clock-tree leaf

# Reorder each clk chain of the top inside itself, so that the flops under one leaf net of the tree follow
# each other and a shift hop rarely crosses the skew between two leaves. A chain keeps its flops, its first
# flop and its last, so its head, its scan output gate and the tile chain that it continues stay as they
# are. Leaves follow each other in the order of their flops' mean position in the chain as stitched by
# location, and the flops of one leaf keep their order. The leaf of the first flop goes first and that of
# the last flop last.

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

set restitch_block [ord::get_db_block]
set old_nets {}
set flop_total 0
set before_total 0
set after_total 0
foreach entry $scan_chains {
    lassign $entry clock bit instance pin
    if {$clock ne "clk"} continue

    # Trace the chain from the port or the tile's scan output
    if {$instance ne ""} {
        set head [[[$restitch_block findInst $instance] findITerm $pin] getNet]
    } else {
        set head [[$restitch_block findBTerm "scan_in\[$bit\]"] getNet]
    }
    set flops {}
    set iterm [restitch_successor $head]
    while {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
        set iterm [restitch_successor [[[$iterm getInst] findITerm QN] getNet]]
    }
    if {[[$iterm getInst] getName] ne "scan_out_gate_$bit"} {
        error "scan restitch: chain $bit ends on [[$iterm getInst] getName]"
    }
    if {[llength $flops] < 3} continue

    # Rank the leaves by the mean position of their flops, the ends' leaves first and last
    set count [llength $flops]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set sums [dict create]
    set sizes [dict create]
    set index 0
    foreach inst $flops {
        set leaf [leaf_of $inst]
        dict set sums $leaf [expr {[dict exists $sums $leaf] ? [dict get $sums $leaf] + $index : $index}]
        dict incr sizes $leaf
        incr index
    }
    set ranks [dict create]
    dict for {leaf sum} $sums {
        dict set ranks $leaf [expr {double($sum) / [dict get $sizes $leaf]}]
    }
    dict set ranks [leaf_of $last] $count
    dict set ranks [leaf_of $first] -1

    # Order the flops by leaf rank, then by their place in the chain. The last flop stays last even when
    # it shares a leaf with the first.
    set keyed {}
    foreach inst [lrange $flops 0 end-1] {
        set leaf [leaf_of $inst]
        lappend keyed [list [dict get $ranks $leaf] $leaf $inst]
    }
    set order [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
    lappend order $last

    # Reconnect each scan input to the flop that now comes before it
    set previous [[$first findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $previous} {
            lappend old_nets [$input getNet]
            $input disconnect
            $input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }

    set before [leaf_changes $flops]
    set after [leaf_changes $order]
    puts "scan restitch: chain $bit, $count flops on [dict size $sizes] leaves, $before leaf changes before and $after after"
    incr flop_total $count
    incr before_total $before
    incr after_total $after
}

# Remove the buffers that drove only an old scan hop
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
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
        lappend pending $input
    }
}
puts "scan restitch: $flop_total flops, leaf changes $before_total before and $after_total after, $removed buffers removed"
